module ahb_slave (
  input  wire         hclk,
  input  wire         ahb_hresetn,
  input  wire         scan_en,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,
  output reg  [31:0]  ahb_hrdata,
  output wire         command_issue,
  output reg  [2:0]   request_opcode,
  output reg  [15:0]  request_vmid,
  output reg  [1:0]   request_plane,
  output reg  [5:0]   request_slot,
  output reg  [35:0]  request_first,
  output reg  [35:0]  request_last,
  output reg  [255:0] request_word,
  input  wire         command_busy,
  input  wire         command_failed,
  input  wire         core_unavailable
);

  localparam WORD_COMMAND    = 4'd8;
  localparam WORD_TARGET     = 4'd9;
  localparam WORD_FIRST_LOW  = 4'd10;
  localparam WORD_FIRST_HIGH = 4'd11;
  localparam WORD_LAST_LOW   = 4'd12;
  localparam WORD_LAST_HIGH  = 4'd13;
  localparam WORD_STATUS     = 4'd14;

  localparam [31:0] TARGET_MASK = 32'h3F03_FFFF;
  localparam [31:0] HIGH_MASK   = 32'h0000_000F;

  wire staging_clk;
  reg  write_phase;
  reg  command_phase;
  reg  error_phase;
  reg  [3:0] write_word;
  reg  error;

  // address phase decode
  wire       transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  wire [3:0] word = ahb_haddr[5:2];
  wire       mapped = ahb_haddr[11:6] == 6'd0;
  wire       command_word = mapped && word == WORD_COMMAND;
  wire       argument_word = mapped && word >= WORD_TARGET && word <= WORD_LAST_HIGH;
  wire       writable_word = (mapped && !word[3]) || argument_word;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_phase <= 1'b0;
      command_phase <= 1'b0;
    end else begin
      write_phase <= transfer && ahb_hwrite && writable_word;
      command_phase <= transfer && ahb_hwrite && command_word;
    end
  end

  always @(posedge hclk) begin
    write_word <= word;
  end

  // command check in the wait state
  wire opcode_legal = ahb_hwdata[2:0] != 3'd0 && ahb_hwdata[2:0] <= 3'd5;
  wire command_accept = command_phase && opcode_legal && !command_busy && !core_unavailable;
  wire command_refuse = command_phase && !command_accept;

  assign command_issue = command_accept;

  // response
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_phase <= 1'b0;
    end else begin
      error_phase <= command_refuse;
      if (transfer && ahb_hwrite && command_word) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end else if (command_refuse) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (error_phase) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      error <= 1'b0;
    else if (command_accept)
      error <= 1'b0;
    else if (command_failed)
      error <= 1'b1;
  end

  // staging and argument registers
  wire staging_load = write_phase && !command_busy;
  wire staging_enable = !ahb_hresetn || staging_load || command_phase;

  clock_gate staging_gate (
    .clk         (hclk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk) begin
    if (!ahb_hresetn) begin
      request_word <= 256'd0;
      request_vmid <= 16'd0;
      request_plane <= 2'd0;
      request_slot <= 6'd0;
      request_first <= 36'd0;
      request_last <= 36'd0;
    end else if (staging_load) begin
      case (write_word)
        WORD_TARGET: begin
          request_vmid <= ahb_hwdata[15:0];
          request_plane <= ahb_hwdata[17:16];
          request_slot <= ahb_hwdata[29:24];
        end
        WORD_FIRST_LOW:  request_first[31:0] <= ahb_hwdata;
        WORD_FIRST_HIGH: request_first[35:32] <= ahb_hwdata[3:0];
        WORD_LAST_LOW:   request_last[31:0] <= ahb_hwdata;
        WORD_LAST_HIGH:  request_last[35:32] <= ahb_hwdata[3:0];
        4'd0: request_word[31:0] <= ahb_hwdata;
        4'd1: request_word[63:32] <= ahb_hwdata;
        4'd2: request_word[95:64] <= ahb_hwdata;
        4'd3: request_word[127:96] <= ahb_hwdata;
        4'd4: request_word[159:128] <= ahb_hwdata;
        4'd5: request_word[191:160] <= ahb_hwdata;
        4'd6: request_word[223:192] <= ahb_hwdata;
        4'd7: request_word[255:224] <= ahb_hwdata;
        default: begin
        end
      endcase
    end
  end

  always @(posedge staging_clk) begin
    if (command_accept)
      request_opcode <= ahb_hwdata[2:0];
  end

  // read data
  reg [31:0] stored_value;

  always @(*) begin
    case (word)
      WORD_TARGET:     stored_value = {2'd0, request_slot, 6'd0, request_plane, request_vmid};
      WORD_FIRST_LOW:  stored_value = request_first[31:0];
      WORD_FIRST_HIGH: stored_value = {28'd0, request_first[35:32]};
      WORD_LAST_LOW:   stored_value = request_last[31:0];
      WORD_LAST_HIGH:  stored_value = {28'd0, request_last[35:32]};
      WORD_STATUS:     stored_value = {29'd0, core_unavailable, error, command_busy};
      4'd0:            stored_value = request_word[31:0];
      4'd1:            stored_value = request_word[63:32];
      4'd2:            stored_value = request_word[95:64];
      4'd3:            stored_value = request_word[127:96];
      4'd4:            stored_value = request_word[159:128];
      4'd5:            stored_value = request_word[191:160];
      4'd6:            stored_value = request_word[223:192];
      4'd7:            stored_value = request_word[255:224];
      default:         stored_value = 32'd0;
    endcase
  end

  // A write in its data phase lands at the same edge that loads hrdata, so a read
  // of the same word right behind it takes the write data.
  reg [31:0] field_mask;

  always @(*) begin
    case (write_word)
      WORD_TARGET:     field_mask = TARGET_MASK;
      WORD_FIRST_HIGH: field_mask = HIGH_MASK;
      WORD_LAST_HIGH:  field_mask = HIGH_MASK;
      default:         field_mask = 32'hFFFF_FFFF;
    endcase
  end

  wire        bypass = staging_load && mapped && write_word == word;
  wire [31:0] read_value = bypass ? ahb_hwdata & field_mask : stored_value;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      ahb_hrdata <= 32'd0;
    else if (transfer && !ahb_hwrite)
      ahb_hrdata <= mapped ? read_value : 32'd0;
  end

endmodule
