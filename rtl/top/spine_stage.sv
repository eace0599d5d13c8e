// Spine registers beside one slice: its read data (edge 4) and its lane input (edge 7)
module spine_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [287:0] bank_rdata,
  output logic [287:0] bank_data,

  input  logic [287:0] crossbar_data,
  input  logic         key_valid,
  input  logic         val_valid,
  input  logic [1:0]   beat,
  input  logic         pos_valid,
  input  logic [2:0]   bank,
  input  logic [3:0]   entry,
  input  logic         job_first,
  input  logic         job_last,
  input  logic         group_last,
  input  logic [2:0]   group,

  output logic [287:0] lane_data,
  output logic         lane_key_valid,
  output logic         lane_val_valid,
  output logic [1:0]   lane_beat,
  output logic         lane_pos_valid,
  output logic [2:0]   lane_bank,
  output logic [3:0]   lane_entry,
  output logic         lane_job_first,
  output logic         lane_job_last,
  output logic         lane_group_last,
  output logic [2:0]   lane_group
);

  always_ff @(posedge clk) begin
    bank_data <= bank_rdata;
    lane_data <= crossbar_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_key_valid  <= 1'b0;
      lane_val_valid  <= 1'b0;
      lane_beat       <= '0;
      lane_pos_valid  <= 1'b0;
      lane_bank       <= '0;
      lane_entry      <= '0;
      lane_job_first  <= 1'b0;
      lane_job_last   <= 1'b0;
      lane_group_last <= 1'b0;
      lane_group      <= '0;
    end else begin
      lane_key_valid  <= key_valid;
      lane_val_valid  <= val_valid;
      lane_beat       <= beat;
      lane_pos_valid  <= pos_valid;
      lane_bank       <= bank;
      lane_entry      <= entry;
      lane_job_first  <= job_first;
      lane_job_last   <= job_last;
      lane_group_last <= group_last;
      lane_group      <= group;
    end
  end

endmodule
