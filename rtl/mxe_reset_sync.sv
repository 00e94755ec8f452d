// Core reset synchronizer

module mxe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n,
  output logic core_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // The second stage gates cmd_ready and st_valid, so it drives only a few
  // loads. The third stage drives the high-fanout reset of the core domain.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // The stages lie on a scan chain, so a tester sets the core reset by
  // shifting, and no bypass is needed in test mode.
  assign sync_rst_n = second_stage;
  assign core_rst_n = third_stage;

endmodule
