# Routing ECO of the layout built at commit c9249b0

# Sign-off's routing check found an M4 end-of-line keep-out between a VDD rail and u_output/_00266_
# in that layout (routed at 12 threads), which the router's own count had missed. Routed again alone,
# that net met net388 and a lane net at M3 corners, which the router does not count against held
# wiring, so the ECO stage routes the three again with every other net's wiring held. The nets belong
# to that layout only, so no build reads this file. At c9249b0, flow/backend.mk exports the list as
# ECO_EXTRA_NETS for the eco stage.
ECO_NETS = u_output/_00266_,net388,gen_lane\[4\].u_lane/_0507_
