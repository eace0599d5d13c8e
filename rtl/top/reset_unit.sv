// Reset synchronizers for both clock domains and the slices' reset pipeline.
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

  // Slice reset pipeline
  // These stages carry the synchronized reset to the slices. They clear at
  // once with rst_n, as the synchronizers do, so that no slice runs on
  // power-up state while the core is in reset, and pass the release on three
  // cycles after core_rst_n, which the minimum reset length of 32 cycles
  // easily covers.
  logic       slice_rst_shared;
  logic [7:0] slice_rst_near;
  logic [7:0] slice_rst_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_shared <= 1'b0;
      slice_rst_near <= '0;
      slice_rst_far <= '0;
    end else begin
      slice_rst_shared <= core_rst_n;
      slice_rst_near <= {8{slice_rst_shared}};
      slice_rst_far <= slice_rst_near;
    end
  end

  assign slice_rst_n = slice_rst_far;

endmodule
