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

    localparam WIDTH = 49;
    localparam RING = 7;

    // the head register drives the port, the ring behind it holds up to seven more in arrival order
    reg [WIDTH-1:0]      head;
    reg                  head_valid;
    reg [RING*WIDTH-1:0] ring;
    reg [RING-1:0]       read_slot;
    reg [RING-1:0]       write_slot;
    reg [2:0]            ring_count;
    reg [3:0]            free_count;
    reg [3:0]            drain_count;

    wire queue_clk;
    wire enable = reset | head_valid | hit_write | answer_write | request_pending | drain_snapshot;

    clock_gate response_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    // writes always land at the write pointer, so the ring does not wait for rsp_ready
    wire [RING-1:0] next_slot = {write_slot[RING-2:0], write_slot[RING-1]};
    wire [RING-1:0] after_next_slot = {write_slot[RING-3:0], write_slot[RING-1:RING-2]};
    wire [RING-1:0] hit_slot = {RING{hit_write}} & write_slot;
    wire [RING-1:0] answer_slot = {RING{answer_write}} & (hit_write ? next_slot : write_slot);
    wire [1:0]      write_count = {1'b0, hit_write} + {1'b0, answer_write};

    reg [RING*WIDTH-1:0] ring_next;
    reg [WIDTH-1:0]      oldest;
    integer i;

    always @(*) begin
        oldest = {WIDTH{1'b0}};
        for (i = 0; i < RING; i = i + 1) begin
            if (hit_slot[i]) begin
                ring_next[i*WIDTH +: WIDTH] = hit_response;
            end else if (answer_slot[i]) begin
                ring_next[i*WIDTH +: WIDTH] = answer_response;
            end else begin
                ring_next[i*WIDTH +: WIDTH] = ring[i*WIDTH +: WIDTH];
            end
            oldest = oldest | ({WIDTH{read_slot[i]}} & ring[i*WIDTH +: WIDTH]);
        end
    end

    // head refill: the oldest ring entry, else the first write of this cycle, which then leaves the ring
    wire pop = head_valid & rsp_ready;
    wire head_free = ~head_valid | pop;
    wire ring_empty = ring_count == 3'd0;
    wire from_ring = head_free & ~ring_empty;
    wire from_write = head_free & ring_empty & (hit_write | answer_write);

    wire [RING-1:0] read_slot_next = from_write ? next_slot : (from_ring ? {read_slot[RING-2:0], read_slot[RING-1]} : read_slot);
    wire [2:0]      ring_count_next = ring_count + {1'b0, write_count} - {2'b00, from_ring | from_write};

    // slots neither holding a response nor reserved by a lookup in flight
    wire [3:0] free_next = free_count - {3'b000, reserve} + {3'b000, pop};

    // entries present at a snapshot leave first, so a count of them suffices
    wire [3:0] present = {3'b000, head_valid} + {1'b0, ring_count} - {3'b000, pop};
    wire [3:0] drain_next = drain_snapshot ? present : drain_count - {3'b000, pop & (drain_count != 4'd0)};

    // the head loads under its own gate, so rsp_ready reaches one enable rather than every head bit
    wire head_clk;

    clock_gate head_gate (
        .clk         (clk),
        .enable      (from_ring | from_write | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head <= ring_empty ? (hit_write ? hit_response : answer_response) : oldest;
    end

    always @(posedge queue_clk) begin
        ring <= ring_next;
    end

    always @(posedge queue_clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            read_slot <= 7'b0000001;
            write_slot <= 7'b0000001;
            ring_count <= 3'd0;
            free_count <= 4'd8;
            slot_free <= 1'b1;
            drain_count <= 4'd0;
            drain_busy <= 1'b0;
        end else begin
            head_valid <= from_ring | from_write | (head_valid & ~pop);
            read_slot <= read_slot_next;
            write_slot <= write_count[1] ? after_next_slot : (write_count[0] ? next_slot : write_slot);
            ring_count <= ring_count_next;
            free_count <= free_next;
            slot_free <= free_next != 4'd0;
            drain_count <= drain_next;
            drain_busy <= drain_next != 4'd0;
        end
    end

    // valid falls with the asynchronous assertion of reset
    assign rsp_valid = head_valid & ~reset;
    assign {rsp_fault, rsp_perm, rsp_attr, rsp_pa, rsp_id} = head;

endmodule
