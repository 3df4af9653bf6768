module response_queue (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    output wire        rsp_valid,
    input  wire        rsp_ready,
    output wire [3:0]  rsp_id,
    output wire [31:0] rsp_pa,
    output wire [7:0]  rsp_attr,
    output wire [2:0]  rsp_perm,
    output wire [1:0]  rsp_fault,
    input  wire        request_pending,
    input  wire        reserve,
    output reg         slot_free,
    input  wire        hit_write,
    input  wire [48:0] hit_response,
    input  wire        answer_write,
    input  wire [48:0] answer_response,
    input  wire        drain_snapshot,
    output reg         drain_busy
);

    localparam DEPTH = 8;
    localparam WIDTH = 49;

    // entry 0 is the head and drives the port, entries are kept in arrival order
    reg [DEPTH*WIDTH-1:0] slot;
    reg [DEPTH-1:0]       slot_valid;
    reg [DEPTH-1:0]       slot_marked;
    reg [3:0]             free_count;

    wire queue_clk;
    wire enable = reset | slot_valid[0] | hit_write | answer_write | request_pending | drain_snapshot;

    clock_gate response_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    wire pop = slot_valid[0] & rsp_ready;

    // shift on a pop, then place the hit and the answer in the first free entries
    wire [DEPTH-1:0] shifted_valid = pop ? {1'b0, slot_valid[DEPTH-1:1]} : slot_valid;
    wire [DEPTH-1:0] shifted_marked = pop ? {1'b0, slot_marked[DEPTH-1:1]} : slot_marked;
    wire [DEPTH-1:0] first_free = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] second_free = ~shifted_valid & {first_free[DEPTH-2:0], 1'b0};
    wire [DEPTH-1:0] hit_slot = {DEPTH{hit_write}} & first_free;
    wire [DEPTH-1:0] answer_slot = {DEPTH{answer_write}} & (hit_write ? second_free : first_free);

    wire [DEPTH*WIDTH-1:0] shifted_slot = pop ? {slot[DEPTH*WIDTH-1 -: WIDTH], slot[DEPTH*WIDTH-1:WIDTH]} : slot;
    reg  [DEPTH*WIDTH-1:0] slot_next;
    integer i;

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (hit_slot[i]) begin
                slot_next[i*WIDTH +: WIDTH] = hit_response;
            end else if (answer_slot[i]) begin
                slot_next[i*WIDTH +: WIDTH] = answer_response;
            end else begin
                slot_next[i*WIDTH +: WIDTH] = shifted_slot[i*WIDTH +: WIDTH];
            end
        end
    end

    wire [DEPTH-1:0] marked_next = drain_snapshot ? shifted_valid : shifted_marked;

    // slots not holding a response and not reserved by a lookup in flight
    wire [3:0] free_next = free_count - {3'b000, reserve} + {3'b000, pop};

    always @(posedge queue_clk) begin
        slot <= slot_next;
    end

    always @(posedge queue_clk) begin
        if (reset) begin
            slot_valid <= {DEPTH{1'b0}};
            slot_marked <= {DEPTH{1'b0}};
            free_count <= 4'd8;
            slot_free <= 1'b1;
            drain_busy <= 1'b0;
        end else begin
            slot_valid <= shifted_valid | hit_slot | answer_slot;
            slot_marked <= marked_next;
            free_count <= free_next;
            slot_free <= free_next != 4'd0;
            drain_busy <= |marked_next;
        end
    end

    // valid falls with the asynchronous assertion of reset
    assign rsp_valid = slot_valid[0] & ~reset;
    assign {rsp_fault, rsp_perm, rsp_attr, rsp_pa, rsp_id} = slot[WIDTH-1:0];

endmodule
