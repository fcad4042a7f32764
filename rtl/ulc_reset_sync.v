// Reset synchronizer

module ulc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg sync_first;
    reg sync_last;

    // Assert at once, release on the second clock edge
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_first <= 1'b0;
            sync_last <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_last <= sync_first;
        end
    end

    assign rst_n_out = sync_last;

endmodule
