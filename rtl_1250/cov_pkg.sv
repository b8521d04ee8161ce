// Shared sizes of the coverage engine
package cov_pkg;

  // sample rows evaluated per lane per cycle
  localparam int ROWS = 8;

  // lane latency, input port register to output port register
  localparam int LANE_LATENCY = 6;

  // merge queue depth: dispatch register, lane, merge register, pixel write and credit return,
  // so that one lane can take a one-pixel record every cycle
  localparam int MERGE_DEPTH = LANE_LATENCY + 5;

  // record and entry fields
  localparam int VERTEX_BITS = 96;
  localparam int INDEX_BITS = 16;
  localparam int TILE_BITS = 10;
  localparam int SLOT_BITS = 3;
  localparam int REGION_BITS = 7;
  localparam int PRIM_BITS = 24;

  localparam logic [INDEX_BITS-1:0] NO_TRIANGLE = 16'hffff;

  // REVISION register: engine code, major, minor
  localparam logic [15:0] ENGINE_CODE = 16'h0c0e;
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd1;

endpackage
