// Core-domain flags and counters

module mxe_core_regs
  import mxe_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic                              event_mac,
  input  logic                              event_load,
  input  logic                              event_drop,
  input  logic                              event_beat,
  input  logic                              event_stall,
  input  logic [ARRAY_TILE_COLS-1:0][ARRAY_TILE_ROWS-1:0] tile_saturated,
  input  logic                              command_acc,
  input  logic                              req,
  input  logic [2:0]                        req_index,
  input  logic                              req_write,
  input  logic [4:0]                        req_wdata,
  output logic                              ack,
  output logic [31:0]                       rdata
);

  localparam int COUNTERS = 5;
  localparam logic [2:0] INDEX_FLAGS = 3'd0;

  // register the events
  logic [COUNTERS-1:0]        event_q;
  logic [ARRAY_TILE_COLS-1:0] saturated_row_q;
  logic                       saturated_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
      saturated_row_q <= '0;
      saturated_q <= 1'b0;
    end else begin
      event_q <= {event_stall, event_drop, event_beat, event_load, event_mac};
      for (int row = 0; row < ARRAY_TILE_COLS; row++) begin
        saturated_row_q[row] <= |tile_saturated[row];
      end
      saturated_q <= |saturated_row_q;
    end
  end

  // The accumulator tile of the command at the issue stage, delayed to line
  // up with saturated_q. A MAC issued at edge I writes at edge I + 4, where
  // the tiles register its saturation; saturated_row_q and saturated_q take
  // it at edges I + 5 and I + 6, and acc_q[ACC_DELAY-1] holds its tile from
  // edge I + 6. Only a MAC saturates, and saturated_q is low until a MAC
  // issued after reset reaches it, so the delay line needs no reset.
  localparam int ACC_DELAY = 7;

  logic [ACC_DELAY-1:0] acc_q;

  always_ff @(posedge clk) begin
    acc_q <= {acc_q[ACC_DELAY-2:0], command_acc};
  end

  // counters: MAC_COUNT, LOAD_COUNT, STORE_BEATS, DROP_COUNT, STALL_CYCLES
  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clock;

    mxe_clock_gate u_counter_gate (
      .clk(clk),
      .enable(event_q[index] | ~core_rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clock)
    );

    logic [7:0]  low_q;
    logic [7:0]  middle_q;
    logic [15:0] high_q;
    logic        low_full;
    logic        middle_full;

    // The carries between the parts come from registered all-ones flags,
    // which keeps the 32-bit increment off a single carry chain.
    always_ff @(posedge counter_clock) begin
      if (!core_rst_n) begin
        low_q <= '0;
        middle_q <= '0;
        high_q <= '0;
        low_full <= 1'b0;
        middle_full <= 1'b0;
      end else begin
        low_q <= low_q + 8'd1;
        low_full <= low_q == 8'hFE;
        if (low_full) begin
          middle_q <= middle_q + 8'd1;
          middle_full <= middle_q == 8'hFE;
        end
        if (low_full && middle_full) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign counter[index] = {high_q, middle_q, low_q};
  end

  // STALL_CYCLES wraps where its top bit falls, since the counter only
  // counts up and a reset clears the flag as well
  localparam int STALL_INDEX = 4;

  logic stall_top_q;
  logic stall_wrap;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_top_q <= 1'b0;
    end else begin
      stall_top_q <= counter[STALL_INDEX][31];
    end
  end

  assign stall_wrap = stall_top_q & ~counter[STALL_INDEX][31];

  // handshake from the register block
  logic       req_seen;
  logic       serve;
  logic       clear_flags;
  logic [4:0] flags;

  mxe_sync u_req_sync (
    .clk(clk),
    .data_in(req),
    .data_out(req_seen)
  );

  assign serve = req_seen & ~ack;
  assign clear_flags = serve & req_write & (req_index == INDEX_FLAGS);

  // The acknowledge follows the synchronized request and has no reset, so a
  // core reset cannot drop it under a request that the hclk side may still
  // be answering. The read data is therefore loaded once for each request
  // and held from before the acknowledge rises until the request falls.
  always_ff @(posedge clk) begin
    ack <= req_seen;
  end

  // sticky flags; a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flags <= '0;
    end else begin
      flags[0] <= (flags[0] & ~(clear_flags & req_wdata[0])) | saturated_q;
      flags[1] <= (flags[1] & ~(clear_flags & req_wdata[1])) | event_q[3];
      flags[2] <= (flags[2] & ~(clear_flags & req_wdata[2])) | (saturated_q & ~acc_q[ACC_DELAY-1]);
      flags[3] <= (flags[3] & ~(clear_flags & req_wdata[3])) | (saturated_q & acc_q[ACC_DELAY-1]);
      flags[4] <= (flags[4] & ~(clear_flags & req_wdata[4])) | stall_wrap;
    end
  end

  // snapshot for the read
  logic read_clock;

  mxe_clock_gate u_read_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    case (req_index)
      3'd0: rdata <= {27'd0, flags};
      3'd1: rdata <= counter[0];
      3'd2: rdata <= counter[1];
      3'd3: rdata <= counter[2];
      3'd4: rdata <= counter[3];
      3'd5: rdata <= counter[4];
      default: rdata <= '0;
    endcase
  end

endmodule
