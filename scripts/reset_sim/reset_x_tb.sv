// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int CHECK_CYCLES = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic [127:0] op_row;
  logic [383:0] op_col;
  logic [255:0] ld_data;
  logic st_valid;
  logic [7:0] st_addr;
  logic [255:0] st_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic scan_mode;
  logic [55:0] scan_in;
  logic [55:0] scan_out;
  int errors = 0;
  bit checking = 1'b0;

  beaulor_mxe u_design (.*);

  // clocks, hclk started a third of a cycle late
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Check a control output just before the rising edge of its clock
  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("reset_x: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      expect_known("cmd_ready", 32'(cmd_ready));
      expect_known("st_valid", 32'(st_valid));
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      expect_known("hreadyout", 32'(hreadyout));
      expect_known("hresp", 32'(hresp));
    end
  end

  initial begin
    real rst_length;
    int waited;

    // functional mode, idle ports, both resets asserted from the start
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    op_row = '0;
    op_col = '0;
    ld_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("reset_x: both resets asserted from an unknown state");

    // hresetn low for 2 hclk cycles, released on an hclk edge
    repeat (2) @(posedge hclk);
    #(HCLK_PERIOD / 10);
    hresetn = 1'b1;

    // rst_n low for its minimum of 4 cycles of each clock
    rst_length = (4 * CLK_PERIOD > 4 * HCLK_PERIOD) ? 4 * CLK_PERIOD : 4 * HCLK_PERIOD;
    #(rst_length - $realtime);
    rst_n = 1'b1;
    $display("reset_x: hresetn released, rst_n released at %0.3f ns", $realtime);

    // check every control output from the fourth clk edge after release
    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 10);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("reset_x: %0d clk cycles checked, %0d unknown outputs", CHECK_CYCLES, errors);

    // read ID: address phase, then wait for the data phase to end
    @(posedge hclk);
    #(HCLK_PERIOD / 10);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    @(posedge hclk);
    #(HCLK_PERIOD / 10);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 20) begin
      @(posedge hclk);
      #(HCLK_PERIOD / 10);
      waited++;
    end
    #(HCLK_PERIOD * 0.85);
    expect_known("hreadyout at the ID read", 32'(hreadyout));
    expect_known("hrdata of the ID read", hrdata);
    $display("reset_x: ID read returned %h after %0d wait states", hrdata, waited);
    repeat (4) @(posedge hclk);

    if (errors == 0) begin
      $display("PASS reset_x");
    end else begin
      $error("FAIL reset_x: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
