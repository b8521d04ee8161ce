// Front end of the engine: input stage, binner, bin manager and dispatcher
module cov_frontend (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic [511:0] tri_data,
  input  logic tri_valid,
  output logic tri_ready,

  input  logic cfg_valid,
  input  logic cfg_enable,
  input  logic [6:0] cfg_region_x,
  input  logic [6:0] cfg_region_y,
  input  logic [8:0] cfg_bin_limit,
  input  logic [15:0] cfg_batch_limit,

  output logic [2:0] ev_triangles,
  output logic [2:0] ev_entries,
  output logic [2:0] ev_dropped,
  output logic ev_batch,
  output logic ev_stall,
  output logic [1:0] ev_protocol,
  output logic ev_prim_valid,
  output logic [23:0] ev_prim,

  output logic [7:0] lane_valid,
  output logic [7:0] lane_batch_end,
  output logic [7:0][95:0] lane_tri,
  output logic [7:0][15:0] lane_index,
  output logic [7:0][2:0] lane_slot,
  output logic [7:0][9:0] lane_tile_x,
  output logic [7:0][9:0] lane_tile_y,
  input  logic [7:0] credit_return,
  input  logic drain_done
);

  // numbered passes
  logic pass_valid;
  logic pass_ready;
  logic [3:0] pass_numbered;
  logic pass_end;
  logic [13:0] pass_region;
  logic [3:0][95:0] pass_vertices;
  logic [3:0][15:0] pass_index;
  logic [3:0][27:0] pass_first;
  logic [3:0][27:0] pass_after;

  cov_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .tri_data(tri_data),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_region_x(cfg_region_x),
    .cfg_region_y(cfg_region_y),
    .cfg_batch_limit(cfg_batch_limit),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_numbered(pass_numbered),
    .pass_end(pass_end),
    .pass_region(pass_region),
    .pass_vertices(pass_vertices),
    .pass_index(pass_index),
    .pass_first(pass_first),
    .pass_after(pass_after),
    .ev_triangles(ev_triangles),
    .ev_protocol(ev_protocol),
    .ev_batch(ev_batch),
    .ev_stall(ev_stall),
    .ev_prim_valid(ev_prim_valid),
    .ev_prim(ev_prim)
  );

  // binned passes
  logic bin_valid;
  logic bin_done;
  logic bin_end;
  logic [13:0] bin_region;
  logic [3:0][95:0] bin_vertices;
  logic [3:0][15:0] bin_index;
  logic [3:0][3:0] bin_touch;
  logic [3:0][3:0] bin_single;
  logic [3:0][3:0] bin_double;
  logic [3:0][1:0][2:0] bin_first_x;
  logic [3:0][1:0][2:0] bin_final_x;
  logic [3:0][1:0][2:0] bin_first_y;
  logic [3:0][1:0][2:0] bin_final_y;

  cov_binner u_binner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pass_valid),
    .in_ready(pass_ready),
    .in_numbered(pass_numbered),
    .in_end(pass_end),
    .in_region(pass_region),
    .in_vertices(pass_vertices),
    .in_index(pass_index),
    .in_first(pass_first),
    .in_after(pass_after),
    .out_valid(bin_valid),
    .out_ready(bin_done),
    .out_end(bin_end),
    .out_region(bin_region),
    .out_vertices(bin_vertices),
    .out_index(bin_index),
    .out_touch(bin_touch),
    .out_single(bin_single),
    .out_double(bin_double),
    .out_first_x(bin_first_x),
    .out_final_x(bin_final_x),
    .out_first_y(bin_first_y),
    .out_final_y(bin_final_y),
    .ev_dropped(ev_dropped)
  );

  // batch SRAMs and their draining set
  logic [3:0] read_issue;
  logic marker_send;
  logic [3:0] read_pending;
  logic drain_end;
  logic marker_sent;
  logic [13:0] drain_region;
  logic [3:0] read_valid;
  logic [3:0][117:0] read_data;

  cov_bin_manager u_bin_manager (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_bin_limit(cfg_bin_limit),
    .pass_valid(bin_valid),
    .pass_done(bin_done),
    .pass_end(bin_end),
    .pass_region(bin_region),
    .pass_vertices(bin_vertices),
    .pass_index(bin_index),
    .pass_touch(bin_touch),
    .pass_single(bin_single),
    .pass_double(bin_double),
    .pass_first_x(bin_first_x),
    .pass_final_x(bin_final_x),
    .pass_first_y(bin_first_y),
    .pass_final_y(bin_final_y),
    .read_issue(read_issue),
    .marker_send(marker_send),
    .read_pending(read_pending),
    .drain_end(drain_end),
    .marker_sent(marker_sent),
    .drain_region(drain_region),
    .read_valid(read_valid),
    .read_data(read_data),
    .ev_entries(ev_entries)
  );

  cov_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_pending(read_pending),
    .drain_end(drain_end),
    .marker_sent(marker_sent),
    .drain_region(drain_region),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_issue(read_issue),
    .marker_send(marker_send),
    .lane_valid(lane_valid),
    .lane_batch_end(lane_batch_end),
    .lane_tri(lane_tri),
    .lane_index(lane_index),
    .lane_slot(lane_slot),
    .lane_tile_x(lane_tile_x),
    .lane_tile_y(lane_tile_y),
    .credit_return(credit_return),
    .drain_done(drain_done)
  );

endmodule
