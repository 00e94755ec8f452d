// Issue stage and store sequencer

module mxe_issue
  import mxe_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [31:0] head_cmd,
  output logic        pop,
  output logic        issue_mac,
  output logic        command_acc,
  output logic [3:0]  mac_shift,
  output logic        mac_complex,
  output logic        mac_zero,
  output logic        issue_load,
  output logic        load_dir,
  output logic [4:0]  load_slice,
  output logic        beat_valid,
  output logic        beat_acc,
  output logic        beat_dir,
  output logic [4:0]  beat_slice,
  output logic [7:0]  beat_addr,
  output logic        event_mac,
  output logic        event_load,
  output logic        event_drop,
  output logic        stream_busy
);

  localparam int PARTS = ROW_SLICES_PER_ROW;

  // command fields
  logic [2:0] opcode;
  logic       field_acc;
  logic       field_dir;
  logic [4:0] field_slice;
  logic [4:0] field_count;
  logic [7:0] field_addr;

  assign opcode = head_cmd[OPCODE_MSB:OPCODE_LSB];
  assign field_acc = head_cmd[FIELD_ACC];
  assign field_dir = head_cmd[FIELD_DIR];
  assign field_slice = head_cmd[FIELD_SLICE_MSB:FIELD_SLICE_LSB];
  assign field_count = head_cmd[FIELD_COUNT_MSB:FIELD_COUNT_LSB];
  assign field_addr = head_cmd[FIELD_ADDR_MSB:FIELD_ADDR_LSB];

  // decode and drop rules
  logic       is_mac;
  logic       is_load;
  logic       is_store;
  logic       is_mac_store;
  logic [5:0] stream_end;
  logic       load_out_of_range;
  logic       store_out_of_range;
  logic       dropped;
  logic       wants_mac;
  logic       wants_load;
  logic       wants_store;
  logic       store_acc;

  assign is_mac = opcode == OP_MAC;
  assign is_load = opcode == OP_LOAD;
  assign is_store = opcode == OP_STORE;
  assign is_mac_store = opcode == OP_MAC_STORE;
  assign stream_end = {1'b0, field_slice} + {1'b0, field_count};
  assign load_out_of_range = 32'(field_slice) >= SLICES;
  assign store_out_of_range = (field_count == '0) | (32'(stream_end) > SLICES);
  assign dropped = ~(is_mac | is_load | is_store | is_mac_store) | (is_load & load_out_of_range) | ((is_store | is_mac_store) & store_out_of_range);
  assign wants_mac = (is_mac | is_mac_store) & ~dropped;
  assign wants_load = is_load & ~dropped;
  assign wants_store = (is_store | is_mac_store) & ~dropped;
  assign store_acc = field_acc ^ is_mac_store;

  // running stream
  logic       stream_acc;
  logic       stream_dir;
  logic [4:0] stream_slice;
  logic [4:0] stream_last;
  logic [7:0] stream_addr;

  // slices that the stream captures after the current beat
  logic [SLICES-1:0] later_slices;
  logic              later_any;
  logic              load_overlap;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      later_slices[slice] = stream_busy & (5'(slice) > stream_slice) & (5'(slice) <= stream_last);
    end
  end

  assign later_any = |later_slices;

  // A row slice of part h covers columns 8h to 8h+7, and a column slice j
  // meets the row slices of part j/8 in every row.
  always_comb begin
    load_overlap = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (field_dir == stream_dir) begin
        if (field_slice == 5'(slice)) begin
          load_overlap = load_overlap | later_slices[slice];
        end
      end else if (!field_dir) begin
        if (32'(field_slice) % PARTS == slice / SLICE_WORDS) begin
          load_overlap = load_overlap | later_slices[slice];
        end
      end else begin
        if (32'(field_slice) / SLICE_WORDS == slice % PARTS) begin
          load_overlap = load_overlap | later_slices[slice];
        end
      end
    end
  end

  // hold rules
  logic same_tile;
  logic hold;

  assign same_tile = field_acc == stream_acc;
  assign hold = (wants_store & stream_busy) | (wants_mac & same_tile & later_any) | (wants_load & same_tile & load_overlap);
  assign pop = head_valid & ~hold;

  // issue word
  assign issue_mac = pop & wants_mac;
  assign command_acc = field_acc;
  assign mac_shift = head_cmd[FIELD_SHIFT_MSB:FIELD_SHIFT_LSB];
  assign mac_complex = head_cmd[FIELD_COMPLEX];
  assign mac_zero = head_cmd[FIELD_ZERO];
  assign issue_load = pop & wants_load;
  assign load_dir = field_dir;
  assign load_slice = field_slice;

  // store beat of this edge
  logic start_stream;

  assign start_stream = pop & wants_store;
  assign beat_valid = start_stream | stream_busy;
  assign beat_acc = stream_busy ? stream_acc : store_acc;
  assign beat_dir = stream_busy ? stream_dir : field_dir;
  assign beat_slice = stream_busy ? stream_slice : field_slice;
  assign beat_addr = stream_busy ? stream_addr : field_addr;

  // sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_busy <= 1'b0;
    end else if (start_stream) begin
      stream_busy <= field_count != 5'd1;
    end else if (stream_busy) begin
      stream_busy <= stream_slice != stream_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_stream) begin
      stream_acc <= store_acc;
      stream_dir <= field_dir;
      stream_last <= 5'(stream_end - 6'd1);
    end
  end

  // advance the beat position
  logic beat_clock;

  mxe_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    stream_slice <= beat_slice + 5'd1;
    stream_addr <= beat_addr + 8'd1;
  end

  // events for the counters
  assign event_mac = issue_mac;
  assign event_load = issue_load;
  assign event_drop = pop & dropped;

endmodule
