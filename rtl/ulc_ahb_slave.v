// AHB-Lite slave and hclk side of the register bridge

module ulc_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        rst_n,
    input  wire        core_rst_n,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,

    output reg         br_req,
    output reg  [9:0]  br_addr,
    output reg         br_write,
    output reg  [31:0] br_wdata,
    input  wire        br_ack,
    input  wire [31:0] br_rdata
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_DATA = 3'd1;
    localparam [2:0] STATE_WAIT = 3'd2;
    localparam [2:0] STATE_REQUEST = 3'd3;
    localparam [2:0] STATE_ERROR = 3'd4;

    // Registers at words 0 to 4 and 8 to 15
    function automatic mapped;
        input [9:0] word;
        begin
            mapped = (word < 10'd5) | (word[9:3] == 7'd1);
        end
    endfunction

    // Acknowledge and core reset state
    wire ack_seen;
    wire core_up;

    // Assume the acknowledge high until it is seen low, so a stale one is never taken
    ulc_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (br_ack),
        .q     (ack_seen)
    );

    // Sample the core reset state during the AHB reset as well, so that it is
    // valid for an access in the first cycle after the AHB reset.
    ulc_sync u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_up)
    );

    // Address phase capture, without reset because the master drives IDLE while in reset
    wire start;
    reg  captured;
    reg  captured_mapped;

    assign start = hsel & hready & htrans[1];

    always @(posedge hclk) begin
        captured <= start;
        if (start) begin
            br_addr <= haddr[11:2];
            br_write <= hwrite;
            captured_mapped <= mapped(haddr[11:2]);
        end
        if (captured & br_write) begin
            br_wdata <= hwdata;
        end
    end

    // Reset seen at the previous edge
    reg reset_held;

    always @(posedge hclk) begin
        reset_held <= ~rst_n;
    end

    // Data phase
    reg [2:0] state;

    always @(posedge hclk) begin
        if (!rst_n) begin
            // Hold the data phase of an access taken after hresetn rose, while
            // the synchronized reset still runs. captured and reset_held have
            // no reset and hready can be this slave's own hreadyout, so the hold
            // also needs hresetn high at the port, which is released
            // synchronously to hclk. hreadyout is then high from the first edge
            // after hresetn falls, whatever state those registers hold.
            br_req <= 1'b0;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            if (hresetn & reset_held & (start | (captured & ~hready))) begin
                state <= STATE_DATA;
                hreadyout <= 1'b0;
            end else begin
                state <= STATE_IDLE;
                hreadyout <= 1'b1;
            end
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start && (!mapped(haddr[11:2]) || !core_up)) begin
                        state <= STATE_ERROR;
                        hreadyout <= 1'b0;
                        hresp <= 1'b1;
                    end else if (start) begin
                        state <= STATE_DATA;
                        hreadyout <= 1'b0;
                        hresp <= 1'b0;
                    end else begin
                        hreadyout <= 1'b1;
                        hresp <= 1'b0;
                    end
                end
                STATE_DATA: begin
                    if (!captured_mapped || !core_up) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else if (!ack_seen) begin
                        state <= STATE_REQUEST;
                        br_req <= 1'b1;
                    end else begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (!core_up) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else if (!ack_seen) begin
                        state <= STATE_REQUEST;
                        br_req <= 1'b1;
                    end
                end
                STATE_REQUEST: begin
                    if (ack_seen) begin
                        state <= STATE_IDLE;
                        br_req <= 1'b0;
                        hreadyout <= 1'b1;
                        if (!br_write) begin
                            hrdata <= br_rdata;
                        end
                    end else if (!core_up) begin
                        state <= STATE_ERROR;
                        br_req <= 1'b0;
                        hresp <= 1'b1;
                    end
                end
                default: begin
                    // Second cycle of the ERROR response
                    state <= STATE_IDLE;
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

endmodule
