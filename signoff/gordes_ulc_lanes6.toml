# Gordes-ULC at six lanes

include = "signoff/gordes_ulc.limits.toml"
name = "gordes_ulc-lanes6"
design = "signoff/gordes_ulc_lanes6.json"

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Six lanes take eight rounds of 32 cycles a PRB
[[goal]]
figure = "bench_prb_cycles"
max = 256
