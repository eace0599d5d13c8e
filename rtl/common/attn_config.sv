// Sizing of the unit, shared by both levels so the hardened slice needs no parameter override
package attn_config;

  // Elements a lane multiplies per cycle: 4, 8 or 16
  localparam int LANE_WIDTH = 4;

endpackage
