// Descriptor queue register file

module ulc_regfile_64x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .rclk      (clk),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (wen),
        .wclk      (clk)
    );

endmodule
