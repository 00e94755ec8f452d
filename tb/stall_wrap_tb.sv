// STALL_WRAP testbench

`timescale 1ns/1ps

module stall_wrap_tb;
  import mxe_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FLAGS = 12'h010;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
  localparam logic [31:0] ID_VALUE = {16'h4D58, 8'h03, 8'(COLS_PER_TILE)};
  localparam logic [31:0] LAST_COUNT = 32'hFFFF_FFFF;
  localparam logic [31:0] DEPOSIT_VALUE = 32'hFFFF_FFF0;
  localparam int STALL_WRAP = 4;
  localparam int FLAG_DELAY = 4;
  localparam int WAIT_CORE = 12;
  localparam int WAIT_AFTER_FABRIC_RESET = 4;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_DRIVE = 0.1 * CLK_PERIOD;
  localparam real HCLK_PERIOD = 2.5 * 1.004;
  localparam real HCLK_DRIVE = 0.1;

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

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%08h, read 0x%08h", what, expected, seen));
  endfunction

  // STALL_CYCLES registers, FLAGS bit 4 and the deposit
  logic [31:0] stall_probe;
  logic wrap_flag_probe;
  logic [31:0] deposit_value;

`ifdef STALL_WRAP_NETLIST
  `include "stall_wrap_cells.svh"
`else
  assign stall_probe = dut.u_core_regs.counter[4];
  assign wrap_flag_probe = dut.u_core_regs.flags[STALL_WRAP];

  // The value holds after the coming clk edge. The all-ones flags of the
  // counter's parts are deposited to match, or the next carry goes wrong.
  task automatic deposit_stall_cycles(logic [31:0] value);
    deposit_value = value;
    @(posedge clk);
    #(0.05 * CLK_PERIOD);
    force dut.u_core_regs.g_counter[4].low_q = deposit_value[7:0];
    force dut.u_core_regs.g_counter[4].middle_q = deposit_value[15:8];
    force dut.u_core_regs.g_counter[4].high_q = deposit_value[31:16];
    force dut.u_core_regs.g_counter[4].low_full = &deposit_value[7:0];
    force dut.u_core_regs.g_counter[4].middle_full = &deposit_value[15:8];
    release dut.u_core_regs.g_counter[4].low_q;
    release dut.u_core_regs.g_counter[4].middle_q;
    release dut.u_core_regs.g_counter[4].high_q;
    release dut.u_core_regs.g_counter[4].low_full;
    release dut.u_core_regs.g_counter[4].middle_full;
  endtask
`endif

  // Every edge at which STALL_CYCLES goes from its last value to 0 must be
  // followed by STALL_WRAP within 4 edges, and STALL_WRAP may rise only then.
  int edge_index = 0;
  int wrap_edge = -1000;
  bit wrap_open = 1'b0;
  int wraps = 0;
  int wraps_flagged = 0;
  int wrap_delay = -1;
  bit monitor_on = 1'b0;
  logic [31:0] stall_before = '0;
  logic flag_before = 1'b0;

  always @(posedge clk) begin
    #(0.4 * CLK_PERIOD);
    edge_index++;
    if (monitor_on) begin
      if (stall_before === LAST_COUNT && stall_probe === 32'h0) begin
        wrap_edge = edge_index;
        wrap_open = 1'b1;
        wraps++;
      end
      if (flag_before === 1'b0 && wrap_flag_probe === 1'b1 &&
          !(edge_index > wrap_edge && edge_index <= wrap_edge + FLAG_DELAY))
        fail($sformatf("STALL_WRAP rose at edge %0d, the last wrap was at edge %0d", edge_index, wrap_edge));
      if (wrap_open && edge_index > wrap_edge && wrap_flag_probe === 1'b1) begin
        wrap_open = 1'b0;
        wrap_delay = edge_index - wrap_edge;
        wraps_flagged++;
      end
      if (wrap_open && edge_index >= wrap_edge + FLAG_DELAY) begin
        wrap_open = 1'b0;
        fail($sformatf("STALL_WRAP not set within %0d edges after the wrap at edge %0d", FLAG_DELAY, wrap_edge));
      end
    end
    stall_before = stall_probe;
    flag_before = wrap_flag_probe;
  end

  // AHB-Lite transfers, one at a time
  task automatic ahb_transfer(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              input int bound, input bit immediate = 1'b0);
    int edges = 0;
    if (!immediate) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'b010;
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

  task automatic read_register(logic [11:0] addr, output logic [31:0] value, input int bound = WAIT_CORE,
                               input bit immediate = 1'b0);
    ahb_transfer(addr, 1'b0, 32'h0, value, bound, immediate);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(addr, 1'b1, value, unused, WAIT_CORE);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string label);
    logic [31:0] value;
    read_register(addr, value);
    expect_value(label, value, expected);
  endtask

  // commands
  bit traffic_stop = 1'b0;

  task automatic send(logic [31:0] word, logic [15:0] operand = 16'h8000);
    @(posedge clk);
    #(CLK_DRIVE);
    cmd_valid = 1'b1;
    cmd_data = word;
    op_row = {ROWS{operand}};
    op_col = {COLS{operand}};
    forever begin
      @(negedge clk);
      if ((cmd_ready === 1'b1 && rst_n === 1'b1) || traffic_stop)
        break;
    end
    @(posedge clk);
    #(CLK_DRIVE);
    cmd_valid = 1'b0;
  endtask

  function automatic logic [31:0] mac_word(int tile, bit zero);
    logic [31:0] word = '0;
    word[OPCODE_MSB:OPCODE_LSB] = OP_MAC;
    word[FIELD_ACC] = 1'(tile);
    word[FIELD_ZERO] = zero;
    return word;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_enable(bit value);
    write_register(REG_CTRL, {31'b0, value});
    #(3 * HCLK_PERIOD);
    wait_edges(4 + 4);
    @(negedge clk);
    if (cmd_ready !== value)
      fail($sformatf("cmd_ready %b with ENABLE %0d", cmd_ready, value));
  endtask

  // Every product is 2^30, so the zero-flag MACs fill both tiles with 2^30 and the
  // next MAC on each tile saturates. Opcode 0 is dropped.
  task automatic set_traffic_flags();
    for (int tile = 0; tile < 2; tile++)
      send(mac_word(tile, 1'b1));
    for (int tile = 0; tile < 2; tile++)
      send(mac_word(tile, 1'b0));
    send(32'h0);
    wait_edges(20);
  endtask

  // stall cycles: cmd_valid high for exactly count cycles with ENABLE off
  task automatic stall(longint count);
    @(posedge clk);
    #(CLK_DRIVE);
    cmd_valid = 1'b1;
    cmd_data = 32'h0;
    for (longint cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      if (cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready %b in a stall cycle", cmd_ready));
      @(posedge clk);
    end
    #(CLK_DRIVE);
    cmd_valid = 1'b0;
  endtask

  // Bring STALL_CYCLES to its last value. The deposit is made in the middle of a
  // stall run, so the counter's gated clock runs at that edge.
  task automatic park_at_last_count();
    logic [31:0] value;
    $display("stall_wrap: depositing 0x%08h into the STALL_CYCLES registers", DEPOSIT_VALUE);
    fork
      stall(10);
      begin
        wait_edges(5);
        #(CLK_DRIVE);
        deposit_stall_cycles(DEPOSIT_VALUE);
        if (stall_probe !== DEPOSIT_VALUE)
          fail($sformatf("deposit did not take: the counter holds 0x%08h", stall_probe));
      end
    join
    wait_edges(8);
    read_register(REG_STALL_CYCLES, value);
    if (value < DEPOSIT_VALUE || value > DEPOSIT_VALUE + 10) begin
      fail($sformatf("STALL_CYCLES reads 0x%08h after the deposit", value));
      return;
    end
    stall(LAST_COUNT - value);
    wait_edges(8);
    expect_register(REG_STALL_CYCLES, LAST_COUNT, "STALL_CYCLES at its last value");
  endtask

  // a write of bit 4 and the wrap, distance edges after the start
  task automatic clear_race(int distance, output bit kept);
    logic [31:0] value;
    park_at_last_count();
    fork
      begin
        wait_edges(12);
        write_register(REG_FLAGS, 32'(1) << STALL_WRAP);
      end
      begin
        wait_edges(distance);
        stall(1);
      end
    join
    wait_edges(8);
    read_register(REG_FLAGS, value);
    if (value[31:STALL_WRAP+1] !== 0 || value[STALL_WRAP-1:0] !== 0)
      fail($sformatf("FLAGS 0x%08h after a wrap %0d edges into a write of bit 4", value, distance));
    kept = value[STALL_WRAP];
  endtask

  task automatic reset_core_mid_traffic();
    real length = 4 * HCLK_PERIOD + 0.02 * CLK_PERIOD;
    logic [31:0] value;
    fork
      begin
        for (int k = 0; k < 200 && !traffic_stop; k++)
          send(mac_word(k % 2, 1'b1), 16'(k * 37));
      end
      begin
        wait_edges(30);
        #(0.3 * CLK_PERIOD);
        rst_n = 1'b0;
        traffic_stop = 1'b1;
        #(length);
        rst_n = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    read_register(REG_FLAGS, value, WAIT_CORE, 1'b1);
    expect_value("FLAGS in the first hclk cycle after rst_n rises", value, 32'h0);
    read_register(REG_STALL_CYCLES, value, WAIT_CORE, 1'b1);
    expect_value("STALL_CYCLES right after rst_n", value, 32'h0);
  endtask

  task automatic reset_fabric_mid_traffic();
    logic [31:0] value;
    fork
      begin
        for (int k = 0; k < 60 && !traffic_stop; k++)
          send(mac_word(k % 2, 1'b1), 16'(k * 91));
      end
      begin
        wait_edges(20);
        @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
        read_register(REG_FLAGS, value, WAIT_CORE + WAIT_AFTER_FABRIC_RESET, 1'b1);
        expect_value("FLAGS in the first hclk cycle after hresetn rises", value, 32'h1F);
        read_register(REG_ID, value, 1, 1'b1);
        expect_value("ID right after hresetn", value, ID_VALUE);
      end
    join
  endtask

  // A write of bit 4 to FLAGS with hresetn asserted for 2 cycles from cycle
  // start, where cycle 0 is the address phase. The answer is the data-phase
  // cycle in which hreadyout was high before the reset was sampled, or -1.
  task automatic write_cut_by_fabric_reset(int start, output int answer);
    answer = -1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = REG_FLAGS;
    hwrite = 1'b1;
    hsize = 3'b010;
    for (int cycle = 0; cycle < start + 2; cycle++) begin
      if (cycle == start)
        hresetn = 1'b0;
      @(negedge hclk);
      if (cycle > 0 && cycle <= start && answer < 0 && hreadyout === 1'b1)
        answer = cycle;
      @(posedge hclk);
      #(HCLK_DRIVE);
      if (cycle == 0) begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'(1) << STALL_WRAP;
      end
    end
    hresetn = 1'b1;
  endtask

  // one cut write, judged from the first hclk cycle after hresetn
  task automatic cut_clear(int start, logic [3:0] others, output bit kept, output int answer);
    logic [31:0] value;
    string where = $sformatf("after a write of bit 4 cut by hresetn from cycle %0d", start);
    write_cut_by_fabric_reset(start, answer);
    read_register(REG_FLAGS, value, WAIT_CORE + WAIT_AFTER_FABRIC_RESET, 1'b1);
    if (value[31:STALL_WRAP+1] !== 0 || value[STALL_WRAP-1:0] !== others || $isunknown(value[STALL_WRAP]))
      fail($sformatf("FLAGS 0x%08h %s, bits 3 to 0 must stay 0x%h", value, where, others));
    kept = value[STALL_WRAP] === 1'b1;
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, $sformatf("CTRL written %s", where));
    if (kept) begin
      write_register(REG_FLAGS, 32'(1) << STALL_WRAP);
      expect_register(REG_FLAGS, {28'h0, others}, $sformatf("FLAGS after a second write of bit 4 %s", where));
    end
  endtask

  // watchdog
  initial begin
    #(400000 * CLK_PERIOD);
    fail("watchdog: the run did not end");
    $display("FAIL stall_wrap: %0d errors", errors);
    $fatal(1, "stall_wrap: watchdog");
  end

  initial begin
    logic [31:0] value;
    bit kept;
    int outcomes [2];
    int kept_in_row;
    int first_kept;
    int answer;

    // release both resets, with an access in the first hclk cycle after each
    $display("stall_wrap: %s, clk %0.3f ns, hclk %0.4f ns",
`ifdef STALL_WRAP_NETLIST
             "netlist",
`else
             "RTL",
`endif
             CLK_PERIOD, HCLK_PERIOD);
    repeat (6) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    read_register(REG_ID, value, 1, 1'b1);
    expect_value("ID in the first hclk cycle after hresetn rises", value, ID_VALUE);
    $display("stall_wrap: ID reads 0x%08h", value);
    @(posedge clk);
    #(0.4 * CLK_PERIOD);
    rst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    read_register(REG_FLAGS, value, WAIT_CORE, 1'b1);
    expect_value("FLAGS in the first hclk cycle after rst_n rises", value, 32'h0);
    wait_edges(10);
    monitor_on = 1'b1;
    expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after power-up");

    // rest at the last count, then wrap and count on
    $display("stall_wrap: STALL_CYCLES to its last value, ENABLE off");
    set_enable(1'b0);
    park_at_last_count();
    expect_register(REG_FLAGS, 32'h0, "FLAGS with STALL_CYCLES at its last value");
    wait_edges(40);
    expect_register(REG_FLAGS, 32'h0, "FLAGS still at the last value");
    if (stall_probe !== LAST_COUNT)
      fail($sformatf("the counter holds 0x%08h at rest", stall_probe));

    $display("stall_wrap: one more stall cycle wraps STALL_CYCLES to 0");
    stall(1);
    wait_edges(8);
    expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after the wrap");
    expect_register(REG_FLAGS, 32'h10, "FLAGS after the wrap");
    $display("stall_wrap: wrap seen %0d times, STALL_WRAP %0d edges after it", wraps, wrap_delay);
    stall(3);
    wait_edges(8);
    expect_register(REG_STALL_CYCLES, 32'h3, "STALL_CYCLES counts on after the wrap");
    expect_register(REG_FLAGS, 32'h10, "FLAGS stays set");

    // clearing by bit
    $display("stall_wrap: writes of bits 3 to 0 leave STALL_WRAP set");
    set_enable(1'b1);
    set_traffic_flags();
    expect_register(REG_FLAGS, 32'h1F, "FLAGS with every flag set");
    write_register(REG_FLAGS, 32'h0);
    expect_register(REG_FLAGS, 32'h1F, "FLAGS after a write of 0");
    write_register(REG_FLAGS, 32'hFFFF_FFE0);
    expect_register(REG_FLAGS, 32'h1F, "FLAGS after a write of bits 31 to 5");
    for (int bit_index = 0; bit_index < STALL_WRAP; bit_index++) begin
      write_register(REG_FLAGS, 32'(1) << bit_index);
      expect_register(REG_FLAGS, 32'h1F & ~((32'h1 << (bit_index + 1)) - 1),
                      $sformatf("FLAGS after a write of bit %0d", bit_index));
    end
    write_register(REG_FLAGS, 32'hF);
    expect_register(REG_FLAGS, 32'h10, "FLAGS after a write of 0xF");

    $display("stall_wrap: a write of bit 4 alone leaves bits 3 to 0 set");
    set_traffic_flags();
    expect_register(REG_FLAGS, 32'h1F, "FLAGS with every flag set again");
    write_register(REG_FLAGS, 32'h10);
    expect_register(REG_FLAGS, 32'hF, "FLAGS after a write of bit 4");
    write_register(REG_FLAGS, 32'hF);
    expect_register(REG_FLAGS, 32'h0, "FLAGS after a write of 0xF");

    // The core clears at an edge that the ports do not show, so the wrap is moved
    // one cycle at a time across the write, and the distances around the change
    // of outcome are repeated because the phase of hclk moves that edge.
    $display("stall_wrap: the wrap against a write of bit 4, one cycle apart at a time");
    set_enable(1'b0);
    outcomes = '{0, 0};
    kept_in_row = 0;
    first_kept = -1;
    for (int distance = 0; distance < 48 && kept_in_row < 4; distance++) begin
      clear_race(distance, kept);
      outcomes[kept]++;
      kept_in_row = kept ? kept_in_row + 1 : 0;
      if (kept && first_kept < 0)
        first_kept = distance;
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("the sweep did not cross the clear");
    end else begin
      for (int pass = 0; pass < 4; pass++)
        for (int distance = first_kept - 2; distance <= first_kept + 1; distance++) begin
          clear_race(distance, kept);
          outcomes[kept]++;
        end
    end
    $display("stall_wrap: cleared in %0d writes, kept in %0d, first kept with the wrap %0d edges in", outcomes[0],
             outcomes[1], first_kept);

    // resets during traffic with every flag set
    $display("stall_wrap: hresetn alone during traffic keeps every flag");
    park_at_last_count();
    stall(1);
    set_enable(1'b1);
    set_traffic_flags();
    expect_register(REG_FLAGS, 32'h1F, "FLAGS with every flag set before the resets");
    reset_fabric_mid_traffic();
    wait_edges(20);
    expect_register(REG_FLAGS, 32'h1F, "FLAGS after hresetn");

    // Bits 1 and 3 are cleared first, so a cut write that clears bits 3 to 0
    // or sets them is seen. The loop ends once the reset starts in the answer.
    $display("stall_wrap: a write of bit 4 cut by hresetn in each cycle of its handshake");
    write_register(REG_FLAGS, 32'hA);
    expect_register(REG_FLAGS, 32'h15, "FLAGS before the cut writes");
    outcomes = '{0, 0};
    answer = -1;
    for (int start = 0; start < 2 * WAIT_CORE && answer < 0; start++) begin
      if (start > 0) begin
        set_enable(1'b0);
        park_at_last_count();
        stall(1);
        wait_edges(8);
        expect_register(REG_FLAGS, 32'h15, $sformatf("FLAGS before the write cut from cycle %0d", start));
      end
      cut_clear(start, 4'h5, kept, answer);
      outcomes[kept]++;
      $display("stall_wrap: reset from cycle %0d: STALL_WRAP %s%s", start, kept ? "kept" : "cleared",
               answer < 0 ? "" : $sformatf(", answer in cycle %0d", answer));
    end
    if (answer < 0)
      fail("the write cut by hresetn was never answered");
    $display("stall_wrap: cut writes cleared STALL_WRAP %0d times and kept it %0d times", outcomes[0], outcomes[1]);

    $display("stall_wrap: rst_n alone during traffic clears every flag");
    monitor_on = 1'b0;
    reset_core_mid_traffic();
    wait_edges(20);
    monitor_on = 1'b1;
    expect_register(REG_FLAGS, 32'h0, "FLAGS after rst_n");
    expect_register(REG_STALL_CYCLES, 32'h0, "STALL_CYCLES after rst_n");
    expect_register(REG_ID, ID_VALUE, "ID after rst_n");

    $display("stall_wrap: %0d wraps seen, STALL_WRAP followed %0d of them", wraps, wraps_flagged);
    if (errors == 0 && wraps > 0) begin
      $display("PASS stall_wrap");
      $finish;
    end
    $display("FAIL stall_wrap: %0d errors", errors);
    $fatal(1, "stall_wrap failed");
  end

endmodule
