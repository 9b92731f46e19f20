// ===========================================================================
// icp_top.sv : Chacora-ICP registration engine top level
// ===========================================================================

module icp_top
  import icp_pkg::*;
(
  input  logic        clk,
  input  logic        clk_lite,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic [8:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [8:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic                                reset;
  logic                                reset_lite;

  // register file
  logic [COUNT_BITS-1:0]               map_count;
  logic [COUNT_BITS-1:0]               scan_count;
  logic [DIST_BITS-1:0]                radius_sq;
  logic [LIMIT_BITS-1:0]               visit_limit;
  logic [7:0]                          iterations;
  logic [31:0]                         eigen_gap;
  logic                                command_toggle;
  logic [1:0]                          command_code;
  logic [11:0]                         pose_write;
  logic [31:0]                         pose_data;

  // control
  logic                                busy;
  logic                                loading;
  logic                                done_toggle;
  logic                                load_done_toggle;
  logic                                load_error_toggle;
  logic                                degenerate_toggle;
  logic                                rejected_toggle;
  logic [7:0]                          iteration_count;
  logic [COUNT_BITS-1:0]               query_count;
  logic [15:0]                         solve_cycles;
  logic                                load_start;
  logic                                load_scan;
  logic                                load_end;
  logic                                load_error;
  logic                                iteration_start;
  logic                                search_done;
  logic [COUNT_BITS-1:0]               issued_count;
  logic [COUNT_BITS-1:0]               summed_count;
  logic                                sums_copy;
  logic                                solver_start;
  logic                                solver_done;
  logic                                solver_degenerate;
  logic                                tile_rst_n;

  // stream and scan store
  logic                                map_valid;
  logic [INDEX_BITS-1:0]               map_index;
  logic [POINT_BITS-1:0]               map_point;
  logic                                scan_write;
  logic [INDEX_BITS-1:0]               scan_index;
  logic [POINT_BITS-1:0]               scan_point;
  logic                                scan_last;
  logic                                store_busy;
  logic                                scan_read;
  logic [INDEX_BITS-2:0]               scan_pair;
  logic                                scan_grant;
  logic [2*POINT_BITS-1:0]             scan_points;
  logic                                scan_points_valid;
  logic                                accumulate_read;
  logic [INDEX_BITS-1:0]               accumulate_tag;
  logic [POINT_BITS-1:0]               accumulate_point;

  // transform
  logic [11:0][31:0]                   pose;
  logic                                pose_word_valid;
  logic [3:0]                          pose_word_index;
  logic [31:0]                         pose_word_data;
  logic                                point_valid;
  logic [POINT_BITS-1:0]               point;
  logic [INDEX_BITS-1:0]               point_tag;
  logic                                point_ready;
  logic                                query_valid;
  logic [POINT_BITS-1:0]               query_point;
  logic [INDEX_BITS-1:0]               query_tag;
  logic                                query_out_of_range;

  // spine buses
  logic [BCAST_BITS-1:0]               bcast_issue;
  logic [BCAST_BITS-1:0]               bcast_west;
  logic [BCAST_BITS-1:0]               bcast_east;
  logic                                tile_rst_n_west;
  logic                                tile_rst_n_east;
  logic [TILES-1:0][RESULT_BITS-1:0]   tile_result;
  logic [TILES-1:0]                    tile_query_credit;
  logic [TILES-1:0]                    tile_result_credit;
  logic [TILES-1:0][RESULT_BITS-1:0]   merge_result;
  logic [TILES-1:0]                    merge_result_credit;
  logic [TILES-1:0]                    query_credit;

  // merge and accumulate
  logic                                head_valid;
  logic [INDEX_BITS-1:0]               head_tag;
  logic [POINT_BITS-1:0]               head_point;
  logic [DIST_BITS-1:0]                head_distance;
  logic                                head_pop;
  logic [15:0][63:0]                   sums;
  logic [3:0]                          sum_index;
  logic [63:0]                         sum_value;
  logic [63:0]                         residual;

  // Bits 63:48 of a beat and scan_in[19:16] are not read. The top's own
  // chains are stitched by the flow.
  logic                                unused;

  assign unused        = &{1'b0, s_axis_tdata[63:48], scan_in[19:16]};
  assign scan_out[19:16] = 4'b0;

  // ------------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  reset_sync u_reset_sync_lite (
    .clk       (clk_lite),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset_lite)
  );

  // ------------------------------------------------------------------------
  // register file and control
  // ------------------------------------------------------------------------
  regfile u_regfile (
    .clk_lite          (clk_lite),
    .reset_lite        (reset_lite),
    .awaddr            (s_axil_awaddr),
    .awvalid           (s_axil_awvalid),
    .awready           (s_axil_awready),
    .wdata             (s_axil_wdata),
    .wstrb             (s_axil_wstrb),
    .wvalid            (s_axil_wvalid),
    .wready            (s_axil_wready),
    .bresp             (s_axil_bresp),
    .bvalid            (s_axil_bvalid),
    .bready            (s_axil_bready),
    .araddr            (s_axil_araddr),
    .arvalid           (s_axil_arvalid),
    .arready           (s_axil_arready),
    .rdata             (s_axil_rdata),
    .rresp             (s_axil_rresp),
    .rvalid            (s_axil_rvalid),
    .rready            (s_axil_rready),
    .irq               (irq),
    .map_count         (map_count),
    .scan_count        (scan_count),
    .radius_sq         (radius_sq),
    .visit_limit       (visit_limit),
    .iterations        (iterations),
    .eigen_gap         (eigen_gap),
    .command_toggle    (command_toggle),
    .command_code      (command_code),
    .busy              (busy),
    .loading           (loading),
    .done_toggle       (done_toggle),
    .load_done_toggle  (load_done_toggle),
    .load_error_toggle (load_error_toggle),
    .degenerate_toggle (degenerate_toggle),
    .rejected_toggle   (rejected_toggle),
    .iteration_count   (iteration_count),
    .query_count       (query_count),
    .solve_cycles      (solve_cycles),
    .pose              (pose),
    .pose_write        (pose_write),
    .pose_data         (pose_data),
    .sum_index         (sum_index),
    .sum_value         (sum_value),
    .residual          (residual)
  );

  icp_control u_control (
    .clk               (clk),
    .reset             (reset),
    .command_toggle    (command_toggle),
    .command_code      (command_code),
    .iterations        (iterations),
    .busy              (busy),
    .loading           (loading),
    .done_toggle       (done_toggle),
    .load_done_toggle  (load_done_toggle),
    .load_error_toggle (load_error_toggle),
    .degenerate_toggle (degenerate_toggle),
    .rejected_toggle   (rejected_toggle),
    .iteration_count   (iteration_count),
    .query_count       (query_count),
    .solve_cycles      (solve_cycles),
    .load_start        (load_start),
    .load_scan         (load_scan),
    .load_end          (load_end),
    .load_error        (load_error),
    .iteration_start   (iteration_start),
    .search_done       (search_done),
    .issued_count      (issued_count),
    .summed_count      (summed_count),
    .sums_copy         (sums_copy),
    .solver_start      (solver_start),
    .solver_done       (solver_done),
    .solver_degenerate (solver_degenerate),
    .tile_rst_n        (tile_rst_n)
  );

  // ------------------------------------------------------------------------
  // stream input and scan memory
  // ------------------------------------------------------------------------
  stream_in u_stream_in (
    .clk          (clk),
    .reset        (reset),
    .stream_data  (s_axis_tdata[POINT_BITS-1:0]),
    .stream_valid (s_axis_tvalid),
    .stream_last  (s_axis_tlast),
    .stream_ready (s_axis_tready),
    .load_start   (load_start),
    .load_scan    (load_scan),
    .map_count    (map_count),
    .scan_count   (scan_count),
    .load_end     (load_end),
    .load_error   (load_error),
    .map_valid    (map_valid),
    .map_index    (map_index),
    .map_point    (map_point),
    .scan_write   (scan_write),
    .scan_index   (scan_index),
    .scan_point   (scan_point),
    .scan_last    (scan_last),
    .store_busy   (store_busy)
  );

  scan_store u_scan_store (
    .clk                (clk),
    .reset              (reset),
    .write_valid        (scan_write),
    .write_index        (scan_index),
    .write_point        (scan_point),
    .write_last         (scan_last),
    .busy               (store_busy),
    .issue_read         (scan_read),
    .issue_pair         (scan_pair),
    .issue_grant        (scan_grant),
    .issue_points       (scan_points),
    .issue_points_valid (scan_points_valid),
    .accumulate_read    (accumulate_read),
    .accumulate_tag     (accumulate_tag),
    .accumulate_point   (accumulate_point)
  );

  // ------------------------------------------------------------------------
  // transform and issue
  // ------------------------------------------------------------------------
  pose_transform u_pose_transform (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .host_write         (pose_write),
    .host_data          (pose_data),
    .pose_word_valid    (pose_word_valid),
    .pose_word_index    (pose_word_index),
    .pose_word_data     (pose_word_data),
    .pose               (pose),
    .point_valid        (point_valid),
    .point              (point),
    .point_tag          (point_tag),
    .point_ready        (point_ready),
    .query_valid        (query_valid),
    .query_point        (query_point),
    .query_tag          (query_tag),
    .query_out_of_range (query_out_of_range)
  );

  query_issue u_query_issue (
    .clk                (clk),
    .reset              (reset),
    .map_valid          (map_valid),
    .map_index          (map_index),
    .map_point          (map_point),
    .iteration_start    (iteration_start),
    .radius_sq          (radius_sq),
    .visit_limit        (visit_limit),
    .map_count          (map_count),
    .scan_count         (scan_count),
    .search_done        (search_done),
    .issued_count       (issued_count),
    .scan_read          (scan_read),
    .scan_pair          (scan_pair),
    .scan_grant         (scan_grant),
    .scan_points        (scan_points),
    .scan_points_valid  (scan_points_valid),
    .point_valid        (point_valid),
    .point              (point),
    .point_tag          (point_tag),
    .point_ready        (point_ready),
    .query_valid        (query_valid),
    .query_point        (query_point),
    .query_tag          (query_tag),
    .query_out_of_range (query_out_of_range),
    .query_credit       (query_credit),
    .bcast              (bcast_issue)
  );

  // ------------------------------------------------------------------------
  // broadcast stations, west for nw and sw, east for ne and se
  // ------------------------------------------------------------------------
  bcast_station u_bcast_west (
    .clk            (clk),
    .reset          (reset),
    .bcast_in       (bcast_issue),
    .tile_rst_n_in  (tile_rst_n),
    .bcast_out      (bcast_west),
    .tile_rst_n_out (tile_rst_n_west)
  );

  bcast_station u_bcast_east (
    .clk            (clk),
    .reset          (reset),
    .bcast_in       (bcast_issue),
    .tile_rst_n_in  (tile_rst_n),
    .bcast_out      (bcast_east),
    .tile_rst_n_out (tile_rst_n_east)
  );

  // ------------------------------------------------------------------------
  // tiles
  // ------------------------------------------------------------------------
  icp_tile u_tile_nw (
    .clk        (clk),
    .rst_n      (tile_rst_n_west),
    .tile_id    (2'd0),
    .bcast_in   (bcast_west),
    .qry_credit (tile_query_credit[0]),
    .res_out    (tile_result[0]),
    .res_credit (tile_result_credit[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  icp_tile u_tile_sw (
    .clk        (clk),
    .rst_n      (tile_rst_n_west),
    .tile_id    (2'd1),
    .bcast_in   (bcast_west),
    .qry_credit (tile_query_credit[1]),
    .res_out    (tile_result[1]),
    .res_credit (tile_result_credit[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  icp_tile u_tile_ne (
    .clk        (clk),
    .rst_n      (tile_rst_n_east),
    .tile_id    (2'd2),
    .bcast_in   (bcast_east),
    .qry_credit (tile_query_credit[2]),
    .res_out    (tile_result[2]),
    .res_credit (tile_result_credit[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  icp_tile u_tile_se (
    .clk        (clk),
    .rst_n      (tile_rst_n_east),
    .tile_id    (2'd3),
    .bcast_in   (bcast_east),
    .qry_credit (tile_query_credit[3]),
    .res_out    (tile_result[3]),
    .res_credit (tile_result_credit[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // ------------------------------------------------------------------------
  // result stations, one per tile
  // ------------------------------------------------------------------------
  result_station u_result_nw (
    .clk               (clk),
    .reset             (reset),
    .result_in         (tile_result[0]),
    .query_credit_in   (tile_query_credit[0]),
    .result_credit_in  (merge_result_credit[0]),
    .result_out        (merge_result[0]),
    .query_credit_out  (query_credit[0]),
    .result_credit_out (tile_result_credit[0])
  );

  result_station u_result_sw (
    .clk               (clk),
    .reset             (reset),
    .result_in         (tile_result[1]),
    .query_credit_in   (tile_query_credit[1]),
    .result_credit_in  (merge_result_credit[1]),
    .result_out        (merge_result[1]),
    .query_credit_out  (query_credit[1]),
    .result_credit_out (tile_result_credit[1])
  );

  result_station u_result_ne (
    .clk               (clk),
    .reset             (reset),
    .result_in         (tile_result[2]),
    .query_credit_in   (tile_query_credit[2]),
    .result_credit_in  (merge_result_credit[2]),
    .result_out        (merge_result[2]),
    .query_credit_out  (query_credit[2]),
    .result_credit_out (tile_result_credit[2])
  );

  result_station u_result_se (
    .clk               (clk),
    .reset             (reset),
    .result_in         (tile_result[3]),
    .query_credit_in   (tile_query_credit[3]),
    .result_credit_in  (merge_result_credit[3]),
    .result_out        (merge_result[3]),
    .query_credit_out  (query_credit[3]),
    .result_credit_out (tile_result_credit[3])
  );

  // ------------------------------------------------------------------------
  // merge, accumulate and solve
  // ------------------------------------------------------------------------
  result_merge u_result_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .result          (merge_result),
    .result_credit   (merge_result_credit),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_point      (head_point),
    .head_distance   (head_distance),
    .head_pop        (head_pop)
  );

  accumulate u_accumulate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (iteration_start),
    .copy            (sums_copy),
    .summed_count    (summed_count),
    .result_valid    (head_valid),
    .result_tag      (head_tag),
    .result_point    (head_point),
    .result_distance (head_distance),
    .result_pop      (head_pop),
    .scan_read       (accumulate_read),
    .scan_tag        (accumulate_tag),
    .scan_point      (accumulate_point),
    .sums            (sums),
    .sum_index       (sum_index),
    .sum_value       (sum_value),
    .residual        (residual)
  );

  solver u_solver (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (solver_start),
    .sums            (sums),
    .host_write      (pose_write),
    .host_data       (pose_data),
    .eigen_gap       (eigen_gap),
    .done            (solver_done),
    .degenerate      (solver_degenerate),
    .pose_word_valid (pose_word_valid),
    .pose_word_index (pose_word_index),
    .pose_word_data  (pose_word_data)
  );

endmodule
