`timescale 1ns/1ps

module descriptor_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_req_valid,
  output logic        desc_req_ready,
  input  logic [40:0] desc_req_addr,
  input  logic [4:0]  desc_req_id,
  output logic        desc_rsp_valid,
  input  logic        desc_rsp_ready,
  output logic [63:0] desc_rsp_data,
  output logic [4:0]  desc_rsp_id,
  output logic        desc_rsp_error
);
  import reference_model::*;

  typedef struct {
    bit [4:0]  id;
    bit [40:0] address;
    bit [63:0] data;
    bit        error;
    longint    due;
    longint    order;
  } pending_read;

  translation_model model;

  int unsigned ready_percent = 100;
  int unsigned delay_min = 2;
  int unsigned delay_max = 8;
  int unsigned slow_percent = 0;
  int unsigned slow_min = 40;
  int unsigned slow_max = 200;
  int unsigned error_percent = 50;
  bit          hold_responses = 0;
  int unsigned address_delay[bit [40:0]];

  pending_read pending[$];
  bit          id_outstanding[32];
  int          reads_at[bit [40:0]];
  longint      cycle = 0;
  longint      order = 0;
  longint      last_read_cycle = -1;

  int reads = 0;
  bit [31:0] ids_read = 0;
  bit [31:0] ids_failed = 0;
  int errors_returned = 0;
  int reordered = 0;
  int stalled_cycles = 0;
  int peak_outstanding = 0;

  logic        request_held = 0;
  logic [40:0] held_address;
  logic [4:0]  held_id;
  bit          presenting = 0;

  initial begin
    foreach (id_outstanding[i])
      id_outstanding[i] = 0;
    desc_req_ready = 0;
    desc_rsp_valid = 0;
    desc_rsp_data = 0;
    desc_rsp_id = 0;
    desc_rsp_error = 0;
  end

  // the far end is reset with the core domain
  always @(negedge rst_n) begin
    pending.delete();
    foreach (id_outstanding[i])
      id_outstanding[i] = 0;
    presenting = 0;
    request_held = 0;
    desc_rsp_valid = 0;
  end

  function automatic int outstanding_count();
    int count = 0;
    foreach (id_outstanding[i])
      count += id_outstanding[i];
    return count;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // response taken
      if (presenting && desc_rsp_ready) begin
        id_outstanding[desc_rsp_id] = 0;
        presenting = 0;
      end

      // request protocol
      if (request_held && (!desc_req_valid || desc_req_addr != held_address || desc_req_id != held_id))
        mismatch($sformatf("descriptor request changed before its transfer (address %011h id %0d)", held_address, held_id));
      request_held = desc_req_valid && !desc_req_ready;
      held_address = desc_req_addr;
      held_id = desc_req_id;
      if (desc_req_valid && !desc_req_ready)
        stalled_cycles++;

      // request taken
      if (desc_req_valid && desc_req_ready) begin
        pending_read read;
        int unsigned delay;
        if (id_outstanding[desc_req_id])
          mismatch($sformatf("descriptor request id %0d reused while outstanding", desc_req_id));
        if (!model.address_allocated(desc_req_addr))
          mismatch($sformatf("descriptor read outside every table: address %011h", desc_req_addr));
        id_outstanding[desc_req_id] = 1;
        read.id = desc_req_id;
        read.address = desc_req_addr;
        read.data = model.read_now(desc_req_addr);
        case (model.address_error_mode(desc_req_addr))
          ERROR_ALWAYS: read.error = 1;
          ERROR_SOMETIMES: read.error = $urandom_range(99) < error_percent;
          default: read.error = 0;
        endcase
        if (address_delay.exists(desc_req_addr))
          delay = address_delay[desc_req_addr];
        else if ($urandom_range(99) < slow_percent)
          delay = $urandom_range(slow_max, slow_min);
        else
          delay = $urandom_range(delay_max, delay_min);
        read.due = cycle + delay;
        read.order = order++;
        pending.push_back(read);
        reads++;
        ids_read[desc_req_id] = 1;
        last_read_cycle = cycle;
        if (reads_at.exists(desc_req_addr))
          reads_at[desc_req_addr]++;
        else
          reads_at[desc_req_addr] = 1;
        if (outstanding_count() > peak_outstanding)
          peak_outstanding = outstanding_count();
      end

      // next response, any due read in random order
      if (!presenting && !hold_responses) begin
        int due[$];
        int pick;
        due.delete();
        foreach (pending[i])
          if (pending[i].due <= cycle)
            due.push_back(i);
        if (due.size() > 0) begin
          pick = due[$urandom_range(due.size() - 1)];
          foreach (pending[i])
            if (pending[i].order < pending[pick].order) begin
              reordered++;
              break;
            end
          desc_rsp_data <= pending[pick].error ? {$urandom, $urandom} : pending[pick].data;
          desc_rsp_id <= pending[pick].id;
          desc_rsp_error <= pending[pick].error;
          errors_returned += pending[pick].error;
          if (pending[pick].error)
            ids_failed[pending[pick].id] = 1;
          pending.delete(pick);
          presenting = 1;
        end
      end
      desc_rsp_valid <= presenting;
      desc_req_ready <= $urandom_range(99) < ready_percent;
    end else begin
      desc_rsp_valid <= 0;
      desc_req_ready <= 0;
    end
  end

  function automatic int reads_of(bit [40:0] address);
    return reads_at.exists(address) ? reads_at[address] : 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

endmodule
