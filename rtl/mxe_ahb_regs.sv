// AHB-Lite register block

module mxe_ahb_regs
  import mxe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        rst_n,
  output logic        enable,
  output logic        req,
  output logic [2:0]  req_index,
  output logic        req_write,
  output logic [4:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_FLAGS = 10'h004;
  localparam logic [9:0] WORD_STALL_CYCLES = 10'h009;
  localparam logic [31:0] ID_VALUE = {ID_PART, ID_REVISION, 8'(COLS_PER_TILE)};

  assign hresp = 1'b0;

  // see the core reset and the acknowledge on hclk
  logic core_running;
  logic ack_seen;
  logic core_reset;

  mxe_sync u_reset_sync (
    .clk(hclk),
    .data_in(rst_n),
    .data_out(core_running)
  );

  mxe_sync u_ack_sync (
    .clk(hclk),
    .data_in(ack),
    .data_out(ack_seen)
  );

  assign core_reset = ~core_running;

  // address phase
  logic       take;
  logic [9:0] word;
  logic       core_word;

  assign take = hsel & htrans[1] & hready;
  assign word = haddr[11:2];
  assign core_word = (word >= WORD_FLAGS) & (word <= WORD_STALL_CYCLES);

  // control register, written in the data phase
  logic ctrl_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
      enable <= 1'b1;
    end else begin
      ctrl_write <= take & hwrite & (word == WORD_CTRL);
      if (ctrl_write) begin
        enable <= hwdata[0];
      end
    end
  end

  // core-domain access
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_REQUEST
  } access_state_t;

  access_state_t access_state;
  logic          answer;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_state <= ACCESS_IDLE;
      req <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take && core_word) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (core_reset) begin
            access_state <= ACCESS_IDLE;
          end else if (!ack_seen) begin
            access_state <= ACCESS_REQUEST;
            req <= 1'b1;
          end
        end
        default: begin
          if (ack_seen || core_reset) begin
            access_state <= ACCESS_IDLE;
            req <= 1'b0;
          end
        end
      endcase
    end
  end

  // The write data arrives in the data phase, so it is taken in the first
  // data-phase cycle and held with the address until the request ends.
  always_ff @(posedge hclk) begin
    if (take && core_word) begin
      req_index <= 3'(word - WORD_FLAGS);
      req_write <= hwrite;
    end
    if (access_state == ACCESS_WAIT) begin
      req_wdata <= hwdata[4:0];
    end
  end

  assign answer = ((access_state == ACCESS_WAIT) & core_reset) | ((access_state == ACCESS_REQUEST) & (ack_seen | core_reset));

  // read data and ready
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hrdata <= '0;
    end else if (take) begin
      hreadyout <= ~core_word;
      case (word)
        WORD_ID: hrdata <= ID_VALUE;
        WORD_CTRL: hrdata <= {31'd0, ctrl_write ? hwdata[0] : enable};
        WORD_STATUS: hrdata <= {31'd0, core_reset};
        default: hrdata <= '0;
      endcase
    end else if (answer) begin
      hreadyout <= 1'b1;
      hrdata <= (ack_seen && !core_reset) ? rdata : '0;
    end
  end

endmodule
