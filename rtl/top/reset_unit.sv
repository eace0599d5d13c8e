// Reset synchronizers for both clock domains and for each slice.
module reset_unit (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       reg_side_rst_n,
  output logic       core_rst_in_reg_n,
  output logic       reg_rst_in_core_n
);

  // Core domain
  reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reg_in_core_sync (
    .clk      (clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_in_core_n)
  );

  // Register-port domain
  reset_sync u_reg_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  reset_sync u_core_in_reg_sync (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_in_reg_n)
  );

  // Slice resets
  // Each slice takes rst_n through a synchronizer of its own, so that a
  // slice is in reset from power-up as the core is. The synchronizers may
  // release a cycle apart from one another and from the core, which the
  // eight quiet cycles of the streams after a reset cover.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice_sync
    reset_sync u_sync (
      .clk      (clk),
      .rst_n_in (rst_n),
      .test_mode(test_mode),
      .rst_n_out(slice_rst_n[slice])
    );
  end

endmodule
