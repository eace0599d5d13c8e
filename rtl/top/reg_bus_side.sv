// Register-port half of the register handshake, in the reg_clk domain.
// We take an access from the port, hold its address and data in unreset
// registers, raise the request to the core one cycle later and answer the port
// when the core's acknowledge arrives. A core reset during an access is
// remembered, and once the core is out of reset the access is answered with
// zero read data instead of being sent again.
module reg_bus_side (
  input  logic        reg_clk,
  input  logic        scan_en,
  input  logic        reg_side_rst_n,
  input  logic        core_rst_in_reg_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        link_req,
  output logic        link_we,
  output logic [7:0]  link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_ack,
  input  logic [31:0] link_rdata,
  input  logic        irq_level
);

  logic link_rst_n;
  logic ack_seen;
  logic armed;
  logic busy;
  logic aborted;
  logic link_idle;
  logic take;
  logic finish;
  logic abort_done;
  logic ack_q;
  logic gated_clk;

  assign link_rst_n = reg_side_rst_n & core_rst_in_reg_n;

  // Acknowledge and interrupt synchronizers
  sync_bit u_ack_sync (
    .clk  (reg_clk),
    .rst_n(link_rst_n),
    .d    (link_ack),
    .q    (ack_seen)
  );

  sync_bit u_irq_sync (
    .clk  (reg_clk),
    .rst_n(reg_side_rst_n),
    .d    (irq_level),
    .q    (reg_irq)
  );

  // Access control
  assign link_idle = !link_req && !ack_seen;
  assign take = link_rst_n && armed && reg_req && !busy && link_idle;
  assign finish = link_req && ack_seen;
  assign abort_done = busy && aborted && link_idle;

  // A core reset drops the request but keeps the access pending, so that it
  // is answered exactly once after the core comes back.
  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      armed <= 1'b1;
      busy <= 1'b0;
      aborted <= 1'b0;
      link_req <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else if (!core_rst_in_reg_n) begin
      if (busy) begin
        aborted <= 1'b1;
      end
      if (!reg_req) begin
        armed <= 1'b1;
      end
      link_req <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (busy && !aborted && link_idle) begin
        link_req <= 1'b1;
      end else if (finish) begin
        link_req <= 1'b0;
      end

      if (finish || abort_done) begin
        busy <= 1'b0;
        aborted <= 1'b0;
        armed <= 1'b0;
      end else if (!reg_req) begin
        armed <= 1'b1;
      end

      ack_q <= finish || abort_done;
      reg_rdata <= finish ? link_rdata : '0;
    end
  end

  assign reg_ack = ack_q & reg_rst_n;

  // Held request data
  // These registers have no reset, so that a reset on this side never moves
  // data that the core may be sampling. They load only with the link idle.
  clock_gate u_data_gate (
    .clk      (reg_clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    link_we <= reg_we;
    link_addr <= reg_addr;
    link_wdata <= reg_wdata;
  end

  // Port checks
  always_comb begin
    if (!reg_rst_n) begin
      assert (!reg_ack);
    end
  end

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack |=> !reg_ack);

  assert property (@(posedge reg_clk) disable iff (!link_rst_n) link_req && !ack_seen |=> $stable(link_addr) && $stable(link_we) && $stable(link_wdata));

endmodule
