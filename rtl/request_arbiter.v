module request_arbiter (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] port_valid,
    input  wire [3:0] slot_free,
    input  wire       miss_credit,
    input  wire       lookup_hold,
    input  wire       scan_read_request,
    input  wire       scan_write_request,
    input  wire       fill_write_request,
    input  wire       fill_read_request,
    output wire       scan_read,
    output wire       scan_write,
    output wire       fill_write,
    output wire       fill_read,
    output wire [3:0] grant
);

    reg [1:0] last_grant;

    // array operations by fixed priority
    wire scan_operation = scan_read_request | scan_write_request;

    assign scan_read = scan_read_request;
    assign scan_write = scan_write_request & ~scan_read_request;
    assign fill_write = fill_write_request & ~scan_operation;
    assign fill_read = fill_read_request & ~scan_operation & ~fill_write_request;

    // lookups by round robin over ports holding both credits
    wire lookup_open = ~lookup_hold & ~scan_operation & ~fill_write_request & ~fill_read_request & miss_credit;
    wire [3:0] eligible = port_valid & slot_free & {4{lookup_open}};

    reg [3:0] after_last;

    always @(*) begin
        case (last_grant)
            2'd0: after_last = 4'b1110;
            2'd1: after_last = 4'b1100;
            2'd2: after_last = 4'b1000;
            default: after_last = 4'b0000;
        endcase
    end

    wire [3:0] upper = eligible & after_last;
    wire [3:0] candidates = (|upper) ? upper : eligible;

    assign grant[0] = candidates[0];
    assign grant[1] = candidates[1] & ~candidates[0];
    assign grant[2] = candidates[2] & ~|candidates[1:0];
    assign grant[3] = candidates[3] & ~|candidates[2:0];

    always @(posedge clk) begin
        if (reset) begin
            last_grant <= 2'd3;
        end else if (|grant) begin
            last_grant <= {grant[3] | grant[2], grant[3] | grant[1]};
        end
    end

endmodule
