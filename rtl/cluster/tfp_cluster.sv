module tfp_cluster (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [159:0] desc_data,
  output logic         desc_ready,
  input  logic [63:0]  time_base,

  output logic         verdict_valid,
  output logic [39:0]  verdict_data,
  input  logic         verdict_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [17:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [169:0] scan_in,
  output logic [169:0] scan_out
);

  logic [3:0]   group_clk;
  logic         apb_clk;
  logic         core_reset_synchronized_n;
  logic         apb_reset_synchronized_n;
  logic         core_running_synchronized;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_running;

  logic         source_key;
  logic         drop_unknown;
  logic [15:0]  hash_seed;
  logic         system_ready;
  logic         advance;
  logic         skid_valid_next;
  logic         taken_pulse;
  logic         verdict_pulse;
  logic         unknown_pulse;
  logic [5:0]   in_flight;
  logic         drain_mark;
  logic         drain_busy;

  logic         frame_valid;
  logic [11:0]  frame_handle;
  logic [47:0]  frame_mac;
  logic [11:0]  frame_vlan;
  logic [39:0]  frame_attributes;
  logic [26:0]  frame_time;
  logic         frame_drop_unknown;
  logic [26:0]  time_now_base;

  logic         hashed_valid;
  logic [8:0]   hashed_index;
  logic [11:0]  hashed_handle;
  logic [47:0]  hashed_mac;
  logic [11:0]  hashed_vlan;
  logic [39:0]  hashed_attributes;
  logic [26:0]  hashed_time;
  logic         hashed_drop_unknown;
  logic         overflow_hit;
  logic [2:0]   overflow_partition;
  logic [7:0]   overflow_slot;

  logic         table_write;
  logic [3:0]   table_entry;
  logic [1:0]   table_word;
  logic [31:0]  table_write_data;
  logic [3:0]   table_read_entry;
  logic [1:0]   table_read_word;
  logic [31:0]  table_read_data;

  logic         allocation_valid;
  logic [4:0]   allocation_tag;
  logic [11:0]  allocation_handle;
  logic [2:0]   allocation_partition;
  logic         allocation_drop_unknown;

  logic [7:0]   dispatch_valid;
  logic [7:0]   dispatch_ready;
  logic [146:0] dispatch_data;
  logic [26:0]  time_now;
  logic [7:0]   result_valid;
  logic [231:0] result_data;

  logic         request;
  logic [15:0]  request_address;
  logic         request_write;
  logic [31:0]  request_data;
  logic         request_tag;
  logic         acknowledge;
  logic         acknowledge_tag;
  logic [31:0]  response_data;
  logic         response_error;

  logic [7:0]   mgmt_request_valid;
  logic [7:0]   mgmt_request_ready;
  logic         mgmt_request_write;
  logic [11:0]  mgmt_request_address;
  logic [31:0]  mgmt_request_data;
  logic [7:0]   mgmt_response_valid;
  logic [255:0] mgmt_response_data;
  logic [7:0]   mgmt_response_error;
  logic [18:0]  partition_scan_out [8];

  // clocks
  tfp_clock_control u_clock_control (
    .clk         (clk),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .group_clk   (group_clk),
    .apb_clk     (apb_clk)
  );

  // resets, taken straight from the pins in test mode
  tfp_reset_synchronizer u_core_reset (
    .clk       (group_clk[1]),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_synchronized_n)
  );

  tfp_reset_synchronizer u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_synchronized_n)
  );

  // core reset as seen from the apb side, set at once by rst_n
  tfp_reset_synchronizer u_core_running (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_running_synchronized)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_synchronized_n;
  assign apb_rst_n = test_mode ? presetn : apb_reset_synchronized_n;
  assign core_running = test_mode ? rst_n : core_running_synchronized;

  // descriptor path
  tfp_ingress u_ingress (
    .clk                (group_clk[0]),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .time_base          (time_base),
    .source_key         (source_key),
    .drop_unknown       (drop_unknown),
    .system_ready       (system_ready),
    .advance            (advance),
    .skid_valid_next    (skid_valid_next),
    .release_pulse      (verdict_pulse),
    .frame_valid        (frame_valid),
    .frame_handle       (frame_handle),
    .frame_mac          (frame_mac),
    .frame_vlan         (frame_vlan),
    .frame_attributes   (frame_attributes),
    .frame_time         (frame_time),
    .frame_drop_unknown (frame_drop_unknown),
    .time_now_base      (time_now_base),
    .taken_pulse        (taken_pulse),
    .in_flight          (in_flight)
  );

  tfp_stream_hash u_stream_hash (
    .clk                 (group_clk[0]),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable),
    .advance             (advance),
    .hash_seed           (hash_seed),
    .frame_valid         (frame_valid),
    .frame_handle        (frame_handle),
    .frame_mac           (frame_mac),
    .frame_vlan          (frame_vlan),
    .frame_attributes    (frame_attributes),
    .frame_time          (frame_time),
    .frame_drop_unknown  (frame_drop_unknown),
    .hashed_valid        (hashed_valid),
    .hashed_index        (hashed_index),
    .hashed_handle       (hashed_handle),
    .hashed_mac          (hashed_mac),
    .hashed_vlan         (hashed_vlan),
    .hashed_attributes   (hashed_attributes),
    .hashed_time         (hashed_time),
    .hashed_drop_unknown (hashed_drop_unknown),
    .overflow_hit        (overflow_hit),
    .overflow_partition  (overflow_partition),
    .overflow_slot       (overflow_slot),
    .table_write         (table_write),
    .table_entry         (table_entry),
    .table_word          (table_word),
    .table_write_data    (table_write_data),
    .table_read_entry    (table_read_entry),
    .table_read_word     (table_read_word),
    .table_read_data     (table_read_data)
  );

  tfp_dispatch u_dispatch (
    .clk                     (group_clk[1]),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_enable),
    .advance                 (advance),
    .skid_valid_next         (skid_valid_next),
    .system_ready            (system_ready),
    .drain_mark              (drain_mark),
    .drain_busy              (drain_busy),
    .frame_valid             (frame_valid),
    .frame_time              (frame_time),
    .time_now_base           (time_now_base),
    .hashed_valid            (hashed_valid),
    .hashed_index            (hashed_index),
    .hashed_handle           (hashed_handle),
    .hashed_mac              (hashed_mac),
    .hashed_vlan             (hashed_vlan),
    .hashed_attributes       (hashed_attributes),
    .hashed_time             (hashed_time),
    .hashed_drop_unknown     (hashed_drop_unknown),
    .overflow_hit            (overflow_hit),
    .overflow_partition      (overflow_partition),
    .overflow_slot           (overflow_slot),
    .allocation_valid        (allocation_valid),
    .allocation_tag          (allocation_tag),
    .allocation_handle       (allocation_handle),
    .allocation_partition    (allocation_partition),
    .allocation_drop_unknown (allocation_drop_unknown),
    .dispatch_valid          (dispatch_valid),
    .dispatch_ready          (dispatch_ready),
    .dispatch_data           (dispatch_data),
    .time_now                (time_now)
  );

  tfp_reorder u_reorder (
    .clk                     (group_clk[3]),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_enable),
    .allocation_valid        (allocation_valid),
    .allocation_tag          (allocation_tag),
    .allocation_handle       (allocation_handle),
    .allocation_partition    (allocation_partition),
    .allocation_drop_unknown (allocation_drop_unknown),
    .result_valid            (result_valid),
    .result_data             (result_data),
    .verdict_valid           (verdict_valid),
    .verdict_data            (verdict_data),
    .verdict_ready           (verdict_ready),
    .verdict_pulse           (verdict_pulse),
    .unknown_pulse           (unknown_pulse)
  );

  // management
  tfp_apb_target u_apb_target (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .core_running    (core_running),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_tag     (request_tag),
    .acknowledge     (acknowledge),
    .acknowledge_tag (acknowledge_tag),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  tfp_management u_management (
    .clk                  (group_clk[1]),
    .rst_n                (core_rst_n),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .request_tag          (request_tag),
    .acknowledge          (acknowledge),
    .acknowledge_tag      (acknowledge_tag),
    .response_data        (response_data),
    .response_error       (response_error),
    .system_ready         (system_ready),
    .in_flight            (in_flight),
    .drain_busy           (drain_busy),
    .drain_mark           (drain_mark),
    .taken_pulse          (taken_pulse),
    .verdict_pulse        (verdict_pulse),
    .unknown_pulse        (unknown_pulse),
    .drop_unknown         (drop_unknown),
    .source_key           (source_key),
    .hash_seed            (hash_seed),
    .table_write          (table_write),
    .table_entry          (table_entry),
    .table_word           (table_word),
    .table_write_data     (table_write_data),
    .table_read_entry     (table_read_entry),
    .table_read_word      (table_read_word),
    .table_read_data      (table_read_data),
    .mgmt_request_valid   (mgmt_request_valid),
    .mgmt_request_ready   (mgmt_request_ready),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid),
    .mgmt_response_data   (mgmt_response_data),
    .mgmt_response_error  (mgmt_response_error)
  );

  // partitions, two to a clock group
  tfp_partition u_partition_0 (
    .clk                  (group_clk[0]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[0]),
    .dispatch_ready       (dispatch_ready[0]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[0]),
    .result_data          (result_data[28:0]),
    .mgmt_request_valid   (mgmt_request_valid[0]),
    .mgmt_request_ready   (mgmt_request_ready[0]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[0]),
    .mgmt_response_data   (mgmt_response_data[31:0]),
    .mgmt_response_error  (mgmt_response_error[0]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[18:0]),
    .scan_out             (partition_scan_out[0])
  );

  tfp_partition u_partition_1 (
    .clk                  (group_clk[0]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[1]),
    .dispatch_ready       (dispatch_ready[1]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[1]),
    .result_data          (result_data[57:29]),
    .mgmt_request_valid   (mgmt_request_valid[1]),
    .mgmt_request_ready   (mgmt_request_ready[1]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[1]),
    .mgmt_response_data   (mgmt_response_data[63:32]),
    .mgmt_response_error  (mgmt_response_error[1]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[37:19]),
    .scan_out             (partition_scan_out[1])
  );

  tfp_partition u_partition_2 (
    .clk                  (group_clk[1]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[2]),
    .dispatch_ready       (dispatch_ready[2]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[2]),
    .result_data          (result_data[86:58]),
    .mgmt_request_valid   (mgmt_request_valid[2]),
    .mgmt_request_ready   (mgmt_request_ready[2]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[2]),
    .mgmt_response_data   (mgmt_response_data[95:64]),
    .mgmt_response_error  (mgmt_response_error[2]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[56:38]),
    .scan_out             (partition_scan_out[2])
  );

  tfp_partition u_partition_3 (
    .clk                  (group_clk[1]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[3]),
    .dispatch_ready       (dispatch_ready[3]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[3]),
    .result_data          (result_data[115:87]),
    .mgmt_request_valid   (mgmt_request_valid[3]),
    .mgmt_request_ready   (mgmt_request_ready[3]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[3]),
    .mgmt_response_data   (mgmt_response_data[127:96]),
    .mgmt_response_error  (mgmt_response_error[3]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[75:57]),
    .scan_out             (partition_scan_out[3])
  );

  tfp_partition u_partition_4 (
    .clk                  (group_clk[2]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[4]),
    .dispatch_ready       (dispatch_ready[4]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[4]),
    .result_data          (result_data[144:116]),
    .mgmt_request_valid   (mgmt_request_valid[4]),
    .mgmt_request_ready   (mgmt_request_ready[4]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[4]),
    .mgmt_response_data   (mgmt_response_data[159:128]),
    .mgmt_response_error  (mgmt_response_error[4]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[94:76]),
    .scan_out             (partition_scan_out[4])
  );

  tfp_partition u_partition_5 (
    .clk                  (group_clk[2]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[5]),
    .dispatch_ready       (dispatch_ready[5]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[5]),
    .result_data          (result_data[173:145]),
    .mgmt_request_valid   (mgmt_request_valid[5]),
    .mgmt_request_ready   (mgmt_request_ready[5]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[5]),
    .mgmt_response_data   (mgmt_response_data[191:160]),
    .mgmt_response_error  (mgmt_response_error[5]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[113:95]),
    .scan_out             (partition_scan_out[5])
  );

  tfp_partition u_partition_6 (
    .clk                  (group_clk[3]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[6]),
    .dispatch_ready       (dispatch_ready[6]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[6]),
    .result_data          (result_data[202:174]),
    .mgmt_request_valid   (mgmt_request_valid[6]),
    .mgmt_request_ready   (mgmt_request_ready[6]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[6]),
    .mgmt_response_data   (mgmt_response_data[223:192]),
    .mgmt_response_error  (mgmt_response_error[6]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[132:114]),
    .scan_out             (partition_scan_out[6])
  );

  tfp_partition u_partition_7 (
    .clk                  (group_clk[3]),
    .rst_n                (core_rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid[7]),
    .dispatch_ready       (dispatch_ready[7]),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid[7]),
    .result_data          (result_data[231:203]),
    .mgmt_request_valid   (mgmt_request_valid[7]),
    .mgmt_request_ready   (mgmt_request_ready[7]),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid[7]),
    .mgmt_response_data   (mgmt_response_data[255:224]),
    .mgmt_response_error  (mgmt_response_error[7]),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[151:133]),
    .scan_out             (partition_scan_out[7])
  );

  assign scan_out = '0;

  // The core reset's release never raises a handshake output, because each output's register is cleared on the
  // edge of the release. The func constraints cut the paths from the reset synchronizer through these outputs.
  assert property (@(posedge clk) disable iff (test_mode) !core_rst_n |=> !desc_ready && !verdict_valid &&
    dispatch_ready == '0 && result_valid == '0 && mgmt_request_ready == '0 && mgmt_response_valid == '0);

endmodule
