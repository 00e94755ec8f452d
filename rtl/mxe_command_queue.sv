// Command buffer

module mxe_command_queue
  import mxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        sync_rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [31:0]                 cmd_data,
  input  logic [ROW_OPERAND_BITS-1:0] op_row,
  input  logic [COL_OPERAND_BITS-1:0] op_col,
  input  logic [SLICE_BITS-1:0]       ld_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [31:0]                 head_cmd,
  output logic [ROW_OPERAND_BITS-1:0] head_row,
  output logic [COL_OPERAND_BITS-1:0] head_col,
  output logic [SLICE_BITS-1:0]       head_ld,
  output logic                        head_operands,
  output logic                        head_payload
);

  // The head entry feeds the issue stage directly, so the issue logic sees
  // no read multiplexer. The skid entry holds the command that was accepted
  // while the head waited.
  logic ready_q;
  logic accept;
  logic head_free;
  logic skid_valid;
  logic head_valid_next;
  logic skid_valid_next;

  // handshake
  assign cmd_ready = ready_q & sync_rst_n;
  assign accept = cmd_valid & cmd_ready;

  // occupancy
  assign head_free = ~head_valid | pop;
  assign head_valid_next = head_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready is computed as if the buffer were empty while the core domain is
  // held in reset, so that it rises in the cycle in which that reset ends.
  always_ff @(posedge clk) begin
    ready_q <= sync_rst_n & enable & (~core_rst_n | ~skid_valid_next);
  end

  // payload groups of the incoming command
  logic [2:0] opcode;
  logic       input_operands;
  logic       input_load;

  assign opcode = cmd_data[OPCODE_MSB:OPCODE_LSB];
  assign input_operands = (opcode == OP_MAC) | (opcode == OP_MAC_STORE);
  assign input_load = opcode == OP_LOAD;

  // skid entry, written by every accepted command
  logic                        skid_write;
  logic                        skid_cmd_clock;
  logic                        skid_operand_clock;
  logic                        skid_load_clock;
  logic                        skid_operands;
  logic                        skid_load;
  logic [31:0]                 skid_cmd;
  logic [ROW_OPERAND_BITS-1:0] skid_row;
  logic [COL_OPERAND_BITS-1:0] skid_col;
  logic [SLICE_BITS-1:0]       skid_ld;

  assign skid_write = cmd_valid & ready_q;

  mxe_clock_gate u_skid_cmd_gate (
    .clk(clk),
    .enable(skid_write),
    .test_enable(scan_en),
    .gated_clk(skid_cmd_clock)
  );

  mxe_clock_gate u_skid_operand_gate (
    .clk(clk),
    .enable(skid_write & input_operands),
    .test_enable(scan_en),
    .gated_clk(skid_operand_clock)
  );

  mxe_clock_gate u_skid_load_gate (
    .clk(clk),
    .enable(skid_write & input_load),
    .test_enable(scan_en),
    .gated_clk(skid_load_clock)
  );

  always_ff @(posedge skid_cmd_clock) begin
    skid_cmd <= cmd_data;
    skid_operands <= input_operands;
    skid_load <= input_load;
  end

  always_ff @(posedge skid_operand_clock) begin
    skid_row <= op_row;
    skid_col <= op_col;
  end

  always_ff @(posedge skid_load_clock) begin
    skid_ld <= ld_data;
  end

  // head entry, from the skid entry when it holds a command
  logic head_write;
  logic head_operands_next;
  logic head_load_next;
  logic head_load;
  logic head_cmd_clock;
  logic head_operand_clock;
  logic head_load_clock;

  assign head_write = head_free & (skid_valid | (cmd_valid & ready_q));
  assign head_operands_next = skid_valid ? skid_operands : input_operands;
  assign head_load_next = skid_valid ? skid_load : input_load;

  mxe_clock_gate u_head_cmd_gate (
    .clk(clk),
    .enable(head_write),
    .test_enable(scan_en),
    .gated_clk(head_cmd_clock)
  );

  mxe_clock_gate u_head_operand_gate (
    .clk(clk),
    .enable(head_write & head_operands_next),
    .test_enable(scan_en),
    .gated_clk(head_operand_clock)
  );

  mxe_clock_gate u_head_load_gate (
    .clk(clk),
    .enable(head_write & head_load_next),
    .test_enable(scan_en),
    .gated_clk(head_load_clock)
  );

  always_ff @(posedge head_cmd_clock) begin
    head_cmd <= skid_valid ? skid_cmd : cmd_data;
    head_operands <= head_operands_next;
    head_load <= head_load_next;
  end

  // Decoded payload kind of the head, registered so that the payload
  // selects of all tiles do not hang on the opcode decode.
  assign head_payload = head_valid & (head_operands | head_load);

  always_ff @(posedge head_operand_clock) begin
    head_row <= skid_valid ? skid_row : op_row;
    head_col <= skid_valid ? skid_col : op_col;
  end

  always_ff @(posedge head_load_clock) begin
    head_ld <= skid_valid ? skid_ld : ld_data;
  end

endmodule
