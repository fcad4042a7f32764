// Two-flop synchronizer

module ulc_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg sync_first;
    reg sync_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_first <= RESET_VALUE;
            sync_last <= RESET_VALUE;
        end else begin
            sync_first <= d;
            sync_last <= sync_first;
        end
    end

    assign q = sync_last;

endmodule
