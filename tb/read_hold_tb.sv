// Read data hold testbench

`timescale 1ns/1ps

module read_hold_tb;
  import mxe_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
  localparam int WAIT_CORE = 12;
  localparam int WAIT_RESET = 3;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_DRIVE = 0.1 * CLK_PERIOD;
  localparam real HCLK_PERIOD = 2.5 * 1.004;
  localparam real HCLK_DRIVE = 0.1;

  // rst_n falls between 2.0 and 3.5 ns after the acknowledge rises
  localparam real FALL_FIRST = 2.0;
  localparam real FALL_STEP = 0.05;
  localparam int FALL_OFFSETS = 31;
  localparam int REPEATS = 4;
  localparam real RESET_LOW = 12.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = '0;
  logic [ROW_OPERAND_BITS-1:0] op_row = '0;
  logic [COL_OPERAND_BITS-1:0] op_col = '0;
  logic [SLICE_BITS-1:0] ld_data = '0;
  logic st_valid;
  logic [7:0] st_addr;
  logic [SLICE_BITS-1:0] st_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  beaulor_mxe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .op_row(op_row),
    .op_col(op_col),
    .ld_data(ld_data),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_data(st_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // errors
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // handshake signals between the two register blocks
  wire handshake_req = dut.u_ahb_regs.req;
  wire handshake_ack = dut.u_core_regs.ack;
  wire core_in_reset = ~dut.u_core_regs.core_rst_n;
  wire [31:0] read_data = dut.u_core_regs.rdata;

  // The read data must not change from the rise of the acknowledge until the
  // request falls. The window opens just after the edge that loads it.
  bit trial_on = 1'b0;
  bit window_open = 1'b0;
  bit reset_in_window = 1'b0;
  int changes = 0;
  real ack_time = 0.0;
  logic [31:0] held = '0;

  always @(posedge handshake_ack) begin
    if (trial_on && !window_open) begin
      ack_time = $realtime;
      #(0.01 * CLK_PERIOD);
      held = read_data;
      window_open = 1'b1;
    end
  end

  always @(negedge handshake_req) begin
    if (window_open) begin
      if (read_data !== held)
        fail($sformatf("read data 0x%08h when the request fell, 0x%08h held", read_data, held));
      window_open = 1'b0;
    end
  end

  always @(read_data) begin
    if (window_open) begin
      changes++;
      fail($sformatf("read data changed from 0x%08h to 0x%08h %0.3f ns after the acknowledge rose, request %b",
                     held, read_data, $realtime - ack_time, handshake_req));
    end
  end

  always @(posedge core_in_reset) begin
    if (window_open)
      reset_in_window = 1'b1;
  end

  // AHB-Lite transfers, one at a time
  task automatic ahb_transfer(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              input int bound);
    int edges = 0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    forever begin
      @(negedge hclk);
      edges++;
      if (hreadyout === 1'b1)
        break;
      if (edges > 40) begin
        fail($sformatf("access to 0x%03h never completed", addr));
        break;
      end
    end
    rdata = hrdata;
    @(posedge hclk);
    #(HCLK_DRIVE);
    if (edges > bound)
      fail($sformatf("access to 0x%03h took %0d hclk cycles, bound %0d", addr, edges, bound));
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // stall cycles: cmd_valid high for exactly count cycles with ENABLE off
  task automatic stall(int count);
    @(posedge clk);
    #(CLK_DRIVE);
    cmd_valid = 1'b1;
    repeat (count) @(posedge clk);
    #(CLK_DRIVE);
    cmd_valid = 1'b0;
  endtask

  // one read of STALL_CYCLES with rst_n falling fall_delay after the acknowledge
  int trials = 0;
  int reset_trials = 0;
  int value_reads = 0;
  int zero_reads = 0;

  task automatic trial(real fall_delay, int count);
    logic [31:0] value;
    logic [31:0] count_word = 32'(count);
    stall(count);
    wait_edges(8);
    reset_in_window = 1'b0;
    trial_on = 1'b1;
    fork
      ahb_transfer(REG_STALL_CYCLES, 1'b0, 32'h0, value, WAIT_CORE + WAIT_RESET);
      begin
        @(posedge handshake_ack);
        #(fall_delay);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
    join
    trial_on = 1'b0;
    trials++;
    if (window_open)
      fail("the request was still high after the read completed");
    if (held !== count_word)
      fail($sformatf("the acknowledge rose with read data 0x%08h, STALL_CYCLES holds 0x%08h", held, count_word));
    if (value === count_word)
      value_reads++;
    else if (value === 32'h0)
      zero_reads++;
    else
      fail($sformatf("rst_n %0.2f ns after the acknowledge: read 0x%08h, expected 0x%08h or 0", fall_delay, value,
                     count_word));
    if (reset_in_window)
      reset_trials++;
    wait_edges(12);
  endtask

  initial begin
    logic [31:0] unused;
    $display("read_hold: reset");
    #(20.0);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    #(3.3);
    rst_n = 1'b1;
    wait_edges(10);

    // Counts stall cycles only from here, with no command taken
    ahb_transfer(REG_CTRL, 1'b1, 32'h0, unused, WAIT_CORE);
    wait_edges(10);

    $display("read_hold: %0d reads of STALL_CYCLES, rst_n falling %0.2f to %0.2f ns after the acknowledge",
             FALL_OFFSETS * REPEATS, FALL_FIRST, FALL_FIRST + FALL_STEP * (FALL_OFFSETS - 1));
    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
      for (int offset = 0; offset < FALL_OFFSETS; offset++) begin
        trial(FALL_FIRST + FALL_STEP * offset, 24 + 7 * repeat_index + offset % 5);
      end
      $display("read_hold: pass %0d, %0d trials, %0d with the core domain in reset under the request",
               repeat_index, trials, reset_trials);
    end

    $display("read_hold: %0d trials, %0d returned the count, %0d returned 0, %0d changes of the read data",
             trials, value_reads, zero_reads, changes);
    if (reset_trials == 0)
      fail("no trial put the core domain in reset while the request was high");
    if (value_reads == 0 || zero_reads == 0)
      fail("the trials did not return both the count and 0");
    if (errors == 0) begin
      $display("PASS read_hold");
      $finish;
    end
    $display("FAIL read_hold: %0d errors", errors);
    $fatal(1, "read_hold failed");
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("FAIL read_hold: watchdog");
    $fatal(1, "read_hold hung");
  end

endmodule
