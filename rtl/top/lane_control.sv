// The lane control word travels from the issue register as one shared word
// through edges 1 to 5, beside the bank read. At edge 5 it sets the crossbar
// selects, and at edge 6 it fans out into one control word per lane, with the
// lane's bank and position validity worked out from the key rotation.
module lane_control (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ctl_key_valid,
  input  logic            ctl_val_valid,
  input  logic [1:0]      ctl_beat,
  input  logic [2:0]      ctl_key_rotation,
  input  logic [2:0]      ctl_val_rotation,
  input  logic [3:0]      ctl_entry,
  input  logic            ctl_job_first,
  input  logic            ctl_job_last,
  input  logic            ctl_group_last,
  input  logic [2:0]      ctl_group,
  input  logic            ctl_row_full,
  input  logic            ctl_row_partial,
  input  logic [2:0]      ctl_len_low,

  output logic [7:0][2:0] key_select,
  output logic [7:0][2:0] value_select,

  output logic [7:0]      lane_key_valid,
  output logic [7:0]      lane_val_valid,
  output logic [7:0][1:0] lane_beat,
  output logic [7:0]      lane_pos_valid,
  output logic [7:0][2:0] lane_bank,
  output logic [7:0][3:0] lane_entry,
  output logic [7:0]      lane_job_first,
  output logic [7:0]      lane_job_last,
  output logic [7:0]      lane_group_last,
  output logic [7:0][2:0] lane_group
);

  localparam int WORD = 25;

  logic [WORD-1:0] issued;
  logic [WORD-1:0] stage [1:5];

  assign issued = {ctl_key_valid, ctl_val_valid, ctl_beat, ctl_key_rotation, ctl_val_rotation, ctl_entry,
                   ctl_job_first, ctl_job_last, ctl_group_last, ctl_group, ctl_row_full, ctl_row_partial,
                   ctl_len_low};

  // Edges 1 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
        stage[edge_number] <= '0;
      end
    end else begin
      stage[1] <= issued;
      for (int edge_number = 2; edge_number <= 5; edge_number++) begin
        stage[edge_number] <= stage[edge_number-1];
      end
    end
  end

  // Crossbar selects (edge 5)
  logic [2:0] select_key_rotation;
  logic [2:0] select_val_rotation;

  assign select_key_rotation = stage[4][20:18];
  assign select_val_rotation = stage[4][17:15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_select   <= '0;
      value_select <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        key_select[lane]   <= 3'(lane) - select_key_rotation;
        value_select[lane] <= 3'(lane) - select_val_rotation;
      end
    end
  end

  // Per-lane words (edge 6)
  logic       word_key_valid;
  logic       word_val_valid;
  logic [1:0] word_beat;
  logic [2:0] word_key_rotation;
  logic [3:0] word_entry;
  logic       word_job_first;
  logic       word_job_last;
  logic       word_group_last;
  logic [2:0] word_group;
  logic       word_row_full;
  logic       word_row_partial;
  logic [2:0] word_len_low;

  assign word_key_valid    = stage[5][24];
  assign word_val_valid    = stage[5][23];
  assign word_beat         = stage[5][22:21];
  assign word_key_rotation = stage[5][20:18];
  assign word_entry        = stage[5][14:11];
  assign word_job_first    = stage[5][10];
  assign word_job_last     = stage[5][9];
  assign word_group_last   = stage[5][8];
  assign word_group        = stage[5][7:5];
  assign word_row_full     = stage[5][4];
  assign word_row_partial  = stage[5][3];
  assign word_len_low      = stage[5][2:0];

  logic [7:0][2:0] word_bank;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      word_bank[lane] = 3'(lane) - word_key_rotation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_key_valid  <= '0;
      lane_val_valid  <= '0;
      lane_beat       <= '0;
      lane_pos_valid  <= '0;
      lane_bank       <= '0;
      lane_entry      <= '0;
      lane_job_first  <= '0;
      lane_job_last   <= '0;
      lane_group_last <= '0;
      lane_group      <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_key_valid[lane]  <= word_key_valid;
        lane_val_valid[lane]  <= word_val_valid;
        lane_beat[lane]       <= word_beat;
        lane_pos_valid[lane]  <= word_key_valid && (word_row_full || (word_row_partial && word_bank[lane] < word_len_low));
        lane_bank[lane]       <= word_bank[lane];
        lane_entry[lane]      <= word_entry;
        lane_job_first[lane]  <= word_job_first;
        lane_job_last[lane]   <= word_job_last;
        lane_group_last[lane] <= word_group_last;
        lane_group[lane]      <= word_group;
      end
    end
  end

endmodule
