module tfp_partition #(
  parameter int CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [26:0]  time_now,
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [146:0] dispatch_data,
  output logic         result_valid,
  output logic [28:0]  result_data,
  input  logic         mgmt_request_valid,
  output logic         mgmt_request_ready,
  input  logic         mgmt_request_write,
  input  logic [11:0]  mgmt_request_address,
  input  logic [31:0]  mgmt_request_data,
  output logic         mgmt_response_valid,
  output logic [31:0]  mgmt_response_data,
  output logic         mgmt_response_error,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  typedef struct packed {
    logic        frame;
    logic        sweep;
    logic        management;
    logic        hit;
    logic [7:0]  slot;
    logic [4:0]  tag;
    logic [2:0]  pcp;
    logic        dei;
    logic [15:0] number;
    logic        number_present;
    logic [26:0] arrival;
  } operation_t;

  operation_t  stage8;
  operation_t  stage9;
  operation_t  stage10;
  operation_t  stage11;
  logic        result_held;
  logic        mgmt_response_held;
  logic        stage12_writes;
  logic        stage12_management;
  logic [7:0]  stage12_slot;
  logic        stage13_writes;
  logic [7:0]  stage13_slot;
  logic [63:0] stage12_recovery;
  logic [63:0] stage12_meter;
  logic [63:0] stage12_state [3];
  logic [63:0] stage13_word [3];
  logic [63:0] stage14_word [3];

  // frames that hit and sweep visits write back whole state words, so only they are forwarded
  logic [10:8] reads;
  logic [13:8] writes;
  logic [7:0]  slot [13:8];

  assign reads[8] = (stage8.frame || stage8.sweep || stage8.management) && stage8.hit;
  assign reads[9] = (stage9.frame || stage9.sweep || stage9.management) && stage9.hit;
  assign reads[10] = (stage10.frame || stage10.sweep || stage10.management) && stage10.hit;
  assign writes[8] = (stage8.frame && stage8.hit) || stage8.sweep;
  assign writes[9] = (stage9.frame && stage9.hit) || stage9.sweep;
  assign writes[10] = (stage10.frame && stage10.hit) || stage10.sweep;
  assign writes[11] = (stage11.frame && stage11.hit) || stage11.sweep;
  assign writes[12] = stage12_writes;
  assign writes[13] = stage13_writes;
  assign slot[8] = stage8.slot;
  assign slot[9] = stage9.slot;
  assign slot[10] = stage10.slot;
  assign slot[11] = stage11.slot;
  assign slot[12] = stage12_slot;
  assign slot[13] = stage13_slot;

  function automatic logic same_stream(input int younger, input int older);
    return reads[younger] && writes[older] && slot[younger] == slot[older];
  endfunction

  assign scan_out = '0;

  // memory clear after reset
  logic [8:0] clear_count;
  logic       clearing;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = !clear_count[8];
  assign running = clear_count[8];

  // each memory has its own clear flag, to split the fanout into the write data
  logic id_clearing;
  logic parameter_clearing;
  logic state_clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_clearing <= 1'b1;
      parameter_clearing <= 1'b1;
      state_clearing <= 1'b1;
    end else begin
      if (clear_count == 9'd63) begin
        id_clearing <= 1'b0;
      end
      if (clear_count == 9'd127) begin
        state_clearing <= 1'b0;
      end
      if (clear_count == 9'd255) begin
        parameter_clearing <= 1'b0;
      end
    end
  end

  // macros are kept still in test mode
  logic memory_on;

  assign memory_on = !test_mode;

  // thread contexts and issue (cycles 5 and 6)
  logic         lock_valid;
  logic [5:0]   lock_set;
  logic         issue_hold;
  logic         issue_valid;
  logic [2:0]   issue_kind;
  logic [5:0]   issue_set;
  logic [146:0] issue_payload;
  logic         mgmt_done;

  tfp_thread_contexts #(
    .CONTEXTS (CONTEXTS)
  ) u_contexts (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .running              (running),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (dispatch_ready),
    .dispatch_data        (dispatch_data),
    .mgmt_request_valid   (mgmt_request_valid),
    .mgmt_request_ready   (mgmt_request_ready),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_done            (mgmt_done),
    .lock_valid           (lock_valid),
    .lock_set             (lock_set),
    .issue_hold           (issue_hold),
    .issue_valid          (issue_valid),
    .issue_kind           (issue_kind),
    .issue_payload        (issue_payload)
  );

  assign issue_set = issue_payload[10:5];

  // management request held while it is in the pipeline
  logic        mgmt_issue;
  logic [7:0]  mgmt_slot;
  logic [3:0]  mgmt_word;
  logic        mgmt_write;
  logic [31:0] mgmt_data;
  logic        mgmt_gated_clk;

  assign mgmt_issue = issue_valid && issue_kind[2];

  tfp_clock_gate u_mgmt_clock_gate (
    .clk         (clk),
    .enable      (mgmt_issue),
    .test_enable (scan_enable),
    .gated_clk   (mgmt_gated_clk)
  );

  always_ff @(posedge mgmt_gated_clk) begin
    mgmt_slot <= issue_payload[19:12];
    mgmt_word <= issue_payload[23:20];
    mgmt_write <= issue_payload[24];
    mgmt_data <= issue_payload[56:25];
  end

  assign lock_set = mgmt_slot[7:2];

  // stage 7: identification table data
  logic         stage7_frame;
  logic         stage7_sweep;
  logic         stage7_management;
  logic [146:0] stage7_payload;
  logic [5:0]   stage7_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_frame <= 1'b0;
      stage7_sweep <= 1'b0;
      stage7_management <= 1'b0;
    end else begin
      stage7_frame <= issue_valid && issue_kind[0];
      stage7_sweep <= issue_valid && issue_kind[1];
      stage7_management <= mgmt_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage7_payload <= issue_payload;
  end

  assign stage7_set = stage7_payload[10:5];

  // the cycle after a management issue is left empty for its table and parameter writes
  assign issue_hold = stage7_management;

  // identification table
  logic         id_read;
  logic         id_write;
  logic [255:0] id_read_data;
  logic [255:0] id_write_data;
  logic [255:0] id_merged;

  assign id_read = issue_valid && ((issue_kind[0] && !issue_payload[11]) || (issue_kind[2] && issue_payload[23:21] == 3'b101));
  assign id_write = stage7_management && mgmt_write && mgmt_word[3:1] == 3'b101;

  always_comb begin
    id_merged = id_read_data;
    for (int half = 0; half < 8; half++) begin
      if ({mgmt_slot[1:0], mgmt_word[0]} == 3'(half)) begin
        id_merged[half * 32 +: 32] = mgmt_data;
      end
    end
  end

  assign id_write_data = id_clearing ? '0 : id_merged;

  tfp_sram_64x256 u_identification (
    .clk          (clk),
    .chip_enable  (memory_on && (id_clearing || id_read || id_write)),
    .write_enable (id_clearing || id_write),
    .address      (id_clearing ? clear_count[5:0] : id_write ? stage7_set : issue_set),
    .write_data   (id_write_data),
    .read_data    (id_read_data)
  );

  // four-way tag match
  logic [59:0] stage7_key;
  logic [3:0]  way_match;
  logic [1:0]  way;
  operation_t  stage7_operation;

  assign stage7_key = stage7_payload[79:20];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w] = id_read_data[64 * w + 63] && id_read_data[64 * w +: 60] == stage7_key;
    end
    casez (way_match)
      4'b???1: way = 2'd0;
      4'b??10: way = 2'd1;
      4'b?100: way = 2'd2;
      default: way = 2'd3;
    endcase
  end

  always_comb begin
    stage7_operation.frame = stage7_frame;
    stage7_operation.sweep = stage7_sweep;
    stage7_operation.management = stage7_management;
    stage7_operation.hit = !stage7_frame || stage7_payload[11] || way_match != 4'd0;
    stage7_operation.slot = (stage7_frame && !stage7_payload[11]) ? {stage7_set, way} : stage7_payload[19:12];
    stage7_operation.tag = stage7_payload[4:0];
    stage7_operation.pcp = stage7_payload[82:80];
    stage7_operation.dei = stage7_payload[83] && stage7_frame;
    stage7_operation.number = stage7_payload[118:103];
    stage7_operation.number_present = stage7_payload[119];
    stage7_operation.arrival = stage7_payload[146:120];
  end

  // management read data that is not state
  logic [31:0] mgmt_read_data;
  logic [31:0] parameter_half;
  logic [127:0] parameter_read_data;

  always_ff @(posedge clk) begin
    if (stage7_management) begin
      mgmt_read_data <= 32'(id_read_data >> {mgmt_slot[1:0], mgmt_word[0], 5'd0});
    end else if (stage9.management && mgmt_word[3:2] == 2'b00) begin
      mgmt_read_data <= parameter_half;
    end
  end

  // frame length and ingress port are needed only up to stage 10
  logic [13:0] stage8_length;
  logic [13:0] stage9_length;
  logic [13:0] stage10_length;
  logic [4:0]  stage8_port;
  logic [4:0]  stage9_port;

  always_ff @(posedge clk) begin
    stage8_length <= stage7_frame ? stage7_payload[97:84] : 14'd0;
    stage8_port <= stage7_payload[102:98];
    stage9_length <= stage8_length;
    stage9_port <= stage8_port;
    stage10_length <= stage9_length;
  end

  always_ff @(posedge clk) begin
    stage8 <= stage7_operation;
    if (!rst_n) begin
      stage8.frame <= 1'b0;
      stage8.sweep <= 1'b0;
      stage8.management <= 1'b0;
    end
  end

  // stage 8: parameter and state reads at the slot
  logic stage8_read;

  assign stage8_read = reads[8];

  // state words: [0] recovery, [1] meter, [2] counters; regfile 0 holds streams 0 to 127
  logic [63:0] state_read_data [3][2];
  logic        state_write [3];
  logic [63:0] state_write_data [3];
  logic [63:0] state_write_mask;

  for (genvar word = 0; word < 3; word++) begin : g_state_word
    for (genvar half = 0; half < 2; half++) begin : g_half
      tfp_regfile_128x64 u_state (
        .clk           (clk),
        .read_enable   (memory_on && stage8_read && stage8.slot[7] == half[0]),
        .read_address  (stage8.slot[6:0]),
        .read_data     (state_read_data[word][half]),
        .write_enable  (memory_on && (state_clearing || (state_write[word] && stage12_slot[7] == half[0]))),
        .write_address (state_clearing ? clear_count[6:0] : stage12_slot[6:0]),
        .write_data    (state_clearing ? 64'd0 : state_write_data[word]),
        .write_mask    (state_clearing ? {64{1'b1}} : state_write_mask)
      );
    end
  end

  // parameters
  logic         parameter_write;
  logic [127:0] parameter_merged;

  assign parameter_write = stage9.management && mgmt_write && mgmt_word[3:2] == 2'b00;

  always_comb begin
    parameter_merged = parameter_read_data;
    for (int half = 0; half < 4; half++) begin
      if (mgmt_word[1:0] == 2'(half)) begin
        parameter_merged[half * 32 +: 32] = mgmt_data;
      end
    end
  end

  assign parameter_half = 32'(parameter_read_data >> {mgmt_word[1:0], 5'd0});

  tfp_sram_256x128 u_parameters (
    .clk          (clk),
    .chip_enable  (memory_on && (parameter_clearing || stage8_read || parameter_write)),
    .write_enable (parameter_clearing || parameter_write),
    .address      (parameter_clearing ? clear_count[7:0] : parameter_write ? stage9.slot : stage8.slot),
    .write_data   (parameter_clearing ? 128'd0 : parameter_merged),
    .read_data    (parameter_read_data)
  );

  // forwarding selects for the meter stamp, decoded at stage 8
  logic [3:0] stamp_select_early;
  logic [3:0] stamp_select;

  always_ff @(posedge clk) begin
    stamp_select_early <= {same_stream(8, 12), same_stream(8, 11),
                           same_stream(8, 10), same_stream(8, 9)};
    stage9 <= stage8;
    if (!rst_n) begin
      stage9.frame <= 1'b0;
      stage9.sweep <= 1'b0;
      stage9.management <= 1'b0;
    end
  end

  // stage 9: read data registered, filter and elapsed meter time
  logic [63:0]  recovery_read;
  logic [63:0]  meter_read;
  logic [63:0]  counter_read;
  logic [13:0]  max_sdu;
  logic [31:0]  port_mask;
  logic         meter_enable;
  logic         sdu_discard;
  logic         port_discard;
  logic         meter_update;
  logic         stage10_meter_update;
  logic         stage11_meter_update;
  logic [15:0]  meter_stamp;
  logic [15:0]  meter_elapsed;

  assign recovery_read = state_read_data[0][stage9.slot[7]];
  assign meter_read = state_read_data[1][stage9.slot[7]];
  assign counter_read = state_read_data[2][stage9.slot[7]];

  assign max_sdu = parameter_read_data[13:0];
  assign port_mask = {8'd0, parameter_read_data[37:14]};
  assign meter_enable = parameter_read_data[38];

  assign sdu_discard = stage9_length > max_sdu;
  assign port_discard = !port_mask[stage9_port];

  assign stamp_select = stamp_select_early & {1'b1, 1'b1, stage11_meter_update, stage10_meter_update};

  // the nearest older update of the stream gives the stamp, so back-to-back frames share no elapsed time
  always_comb begin
    if (stamp_select[0]) begin
      meter_stamp = stage10.arrival[15:0];
    end else if (stamp_select[1]) begin
      meter_stamp = stage11.arrival[15:0];
    end else if (stamp_select[2]) begin
      meter_stamp = stage12_meter[63:48];
    end else if (stamp_select[3]) begin
      meter_stamp = stage13_word[1][63:48];
    end else begin
      meter_stamp = meter_read[63:48];
    end
  end

  assign meter_elapsed = stage9.arrival[15:0] - meter_stamp;

  // a visit whose time is behind the stamp leaves the meter alone rather than move the stamp back
  assign meter_update = meter_enable && ((stage9.frame && stage9.hit && !sdu_discard && !port_discard)
                                         || (stage9.sweep && !meter_elapsed[15]));

  // forwarding selects for the state words at stage 10, one-hot
  logic [3:0]    state_select;
  logic          loop_select_early;
  logic [127:39] stage10_parameters;
  logic [63:0]  stage10_recovery;
  logic [63:0]  stage10_meter;
  logic [63:0]  stage10_counter;
  logic         stage10_sdu_discard;
  logic         stage10_port_discard;
  logic [15:0]  stage10_elapsed;

  always_ff @(posedge clk) begin
    stage10 <= stage9;
    if (!rst_n) begin
      stage10.frame <= 1'b0;
      stage10.sweep <= 1'b0;
      stage10.management <= 1'b0;
    end
    stage10_parameters <= parameter_read_data[127:39];
    stage10_recovery <= recovery_read;
    stage10_meter <= meter_read;
    stage10_counter <= counter_read;
    stage10_sdu_discard <= sdu_discard;
    stage10_port_discard <= port_discard;
    stage10_meter_update <= meter_update;
    stage10_elapsed <= meter_elapsed;
    state_select[0] <= same_stream(9, 11);
    state_select[1] <= !same_stream(9, 11) && same_stream(9, 12);
    state_select[2] <= !same_stream(9, 11) && !same_stream(9, 12) && same_stream(9, 13);
    state_select[3] <= !same_stream(9, 11) && !same_stream(9, 12) && !same_stream(9, 13);
    loop_select_early <= same_stream(9, 10);
  end

  // stage 10: forwarding, refill products and recovery differences
  logic [63:0] forwarded [3];
  logic [63:0] memory_word [3];

  assign memory_word[0] = stage10_recovery;
  assign memory_word[1] = stage10_meter;
  assign memory_word[2] = stage10_counter;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      forwarded[word] = (stage12_state[word] & {64{state_select[0]}})
                        | (stage13_word[word] & {64{state_select[1]}})
                        | (stage14_word[word] & {64{state_select[2]}})
                        | (memory_word[word] & {64{state_select[3]}});
    end
  end

  logic [15:0] cir;
  logic [15:0] eir;
  logic [15:0] cbs;
  logic [15:0] ebs;
  logic [4:0]  history_length;
  logic [10:0] reset_timeout;
  logic [31:0] committed_product;
  logic [31:0] excess_product;
  logic [23:0] committed_limit;
  logic [23:0] excess_limit;
  logic [17:0] charge;

  assign cir = stage10_parameters[56:41];
  assign eir = stage10_parameters[72:57];
  assign cbs = stage10_parameters[88:73];
  assign ebs = stage10_parameters[104:89];
  assign history_length = stage10_parameters[112:108];
  assign reset_timeout = stage10_parameters[123:113];

  // an elapsed time of 2^15 ticks or more counts as none
  logic [15:0] elapsed;

  assign elapsed = stage10_elapsed[15] ? 16'd0 : stage10_elapsed;
  assign committed_product = elapsed * cir;
  assign excess_product = elapsed * eir;
  assign committed_limit = {cbs, 8'd0};
  assign excess_limit = {ebs, 8'd0};
  assign charge = {stage10_length, 4'd0};

  // recovery differences against both numbers that an update in stage 11 can leave
  logic        loop_select_next;
  logic [15:0] base_number;
  logic [15:0] base_stamp;
  logic [15:0] loop_number_in;
  logic [15:0] loop_stamp_in;
  logic [13:0] near_delta;
  logic        near_expired;
  logic [13:0] far_delta;
  logic        far_expired;

  assign loop_select_next = loop_select_early;
  assign base_number = loop_select_next ? loop_number_in : forwarded[0][15:0];
  assign base_stamp = loop_select_next ? loop_stamp_in : forwarded[0][63:48];

  tfp_recovery_delta u_near_delta (
    .number         (stage10.number),
    .reference      (base_number),
    .tick           (stage10.arrival[26:11]),
    .stamp          (base_stamp),
    .history_length (history_length),
    .reset_timeout  (reset_timeout),
    .ahead          (near_delta[13]),
    .behind         (near_delta[12]),
    .same           (near_delta[11]),
    .next           (near_delta[10]),
    .shift          (near_delta[9:5]),
    .index          (near_delta[4:0]),
    .expired        (near_expired)
  );

  tfp_recovery_delta u_far_delta (
    .number         (stage10.number),
    .reference      (stage11.number),
    .tick           (stage10.arrival[26:11]),
    .stamp          (stage11.arrival[26:11]),
    .history_length (history_length),
    .reset_timeout  (reset_timeout),
    .ahead          (far_delta[13]),
    .behind         (far_delta[12]),
    .same           (far_delta[11]),
    .next           (far_delta[10]),
    .shift          (far_delta[9:5]),
    .index          (far_delta[4:0]),
    .expired        (far_expired)
  );

  logic        stage11_loop_select;
  logic [63:0] stage11_word [3];
  logic        stage11_history_zero;
  logic [13:0] stage11_near_delta;
  logic        stage11_near_expired;
  logic [13:0] stage11_far_delta;
  logic        stage11_far_expired;
  logic        stage11_sdu_discard;
  logic        stage11_port_discard;
  logic        stage11_color_aware;
  logic        stage11_drop_yellow;
  logic [1:0]  stage11_recovery_mode;
  logic        stage11_algorithm;
  logic [2:0]  stage11_priority_value;
  logic        stage11_priority_override;
  logic [23:0] stage11_committed_refill;
  logic        stage11_committed_large;
  logic [23:0] stage11_committed_limit;
  logic        stage11_committed_covers;
  logic [23:0] stage11_committed_left;
  logic [23:0] stage11_excess_refill;
  logic        stage11_excess_large;
  logic [23:0] stage11_excess_limit;
  logic        stage11_excess_covers;
  logic [23:0] stage11_excess_left;
  logic [17:0] stage11_charge;

  always_ff @(posedge clk) begin
    stage11 <= stage10;
    if (!rst_n) begin
      stage11.frame <= 1'b0;
      stage11.sweep <= 1'b0;
      stage11.management <= 1'b0;
    end
    stage11_loop_select <= loop_select_next;
    for (int word = 0; word < 3; word++) begin
      stage11_word[word] <= forwarded[word];
    end
    stage11_history_zero <= forwarded[0][47:16] == 32'd0;
    stage11_near_delta <= near_delta;
    stage11_near_expired <= near_expired;
    stage11_far_delta <= far_delta;
    stage11_far_expired <= far_expired;
    stage11_sdu_discard <= stage10_sdu_discard;
    stage11_port_discard <= stage10_port_discard;
    stage11_meter_update <= stage10_meter_update;
    stage11_color_aware <= stage10_parameters[39];
    stage11_drop_yellow <= stage10_parameters[40];
    stage11_recovery_mode <= stage10_parameters[106:105];
    stage11_algorithm <= stage10_parameters[107];
    stage11_priority_value <= stage10_parameters[126:124];
    stage11_priority_override <= stage10_parameters[127];
    stage11_committed_refill <= committed_product[23:0];
    stage11_committed_large <= committed_product[31:24] != 8'd0;
    stage11_committed_limit <= committed_limit;
    stage11_committed_covers <= committed_limit >= {6'd0, charge};
    stage11_committed_left <= committed_limit - {6'd0, charge};
    stage11_excess_refill <= excess_product[23:0];
    stage11_excess_large <= excess_product[31:24] != 8'd0;
    stage11_excess_limit <= excess_limit;
    stage11_excess_covers <= excess_limit >= {6'd0, charge};
    stage11_excess_left <= excess_limit - {6'd0, charge};
    stage11_charge <= charge;
  end

  // stage 11: filter, meter and sequence recovery
  logic        loop_history_zero;
  logic        loop_number_updated;
  logic        loop_stamp_updated;
  logic [63:0] meter_word;
  logic        yellow;
  logic        red;
  logic        filter_discard;
  logic        meter_discard;
  logic        recovery_on;
  logic        recovery_active;
  logic        tagless;

  assign filter_discard = stage11_sdu_discard || stage11_port_discard;

  tfp_meter_update u_meter (
    .loop_select            (stage11_loop_select),
    .loop_word              (stage12_meter),
    .base_word              (stage11_word[1]),
    .enable                 (stage11_meter_update),
    .color_blind            (!stage11_color_aware || !stage11.dei),
    .tick                   (stage11.arrival[15:0]),
    .charge                 (stage11_charge),
    .committed_refill       (stage11_committed_refill),
    .committed_refill_large (stage11_committed_large),
    .committed_limit        (stage11_committed_limit),
    .committed_limit_covers (stage11_committed_covers),
    .committed_limit_left   (stage11_committed_left),
    .excess_refill          (stage11_excess_refill),
    .excess_refill_large    (stage11_excess_large),
    .excess_limit           (stage11_excess_limit),
    .excess_limit_covers    (stage11_excess_covers),
    .excess_limit_left      (stage11_excess_left),
    .word                   (meter_word),
    .yellow                 (yellow),
    .red                    (red)
  );

  assign meter_discard = red || (yellow && stage11_drop_yellow);
  assign recovery_on = stage11_recovery_mode == 2'd1 || stage11_recovery_mode == 2'd2;
  assign recovery_active = stage11.frame && stage11.hit && !filter_discard && recovery_on && stage11.number_present;
  assign tagless = stage11.frame && stage11.hit && !filter_discard && !meter_discard && recovery_on
                   && !stage11.number_present;

  logic [15:0] recovery_number;
  logic [31:0] recovery_history;
  logic        recovery_history_zero;
  logic [15:0] recovery_stamp;
  logic        number_updated;
  logic        stamp_updated;
  logic        recovery_duplicate;
  logic        recovery_rogue;
  logic        recovery_take_any;
  logic        recovery_out_of_order;
  logic        duplicate;
  logic        rogue;
  logic        take_any;
  logic        out_of_order;

  tfp_recovery_update u_recovery (
    .loop_select         (stage11_loop_select),
    .loop_number         (stage12_recovery[15:0]),
    .loop_history        (stage12_recovery[47:16]),
    .loop_history_zero   (loop_history_zero),
    .loop_stamp          (stage12_recovery[63:48]),
    .loop_number_updated (loop_number_updated),
    .loop_stamp_updated  (loop_stamp_updated),
    .base_number         (stage11_word[0][15:0]),
    .base_history        (stage11_word[0][47:16]),
    .base_history_zero   (stage11_history_zero),
    .base_stamp          (stage11_word[0][63:48]),
    .near_delta          (stage11_near_delta),
    .near_expired        (stage11_near_expired),
    .far_delta           (stage11_far_delta),
    .far_expired         (stage11_far_expired),
    .frame_number        (stage11.number),
    .frame_tick          (stage11.arrival[26:11]),
    .individual          (stage11_recovery_mode == 2'd2),
    .match_algorithm     (stage11_algorithm),
    .sweep               (stage11.sweep && recovery_on),
    .active              (recovery_active),
    .discard             (meter_discard),
    .number_in           (loop_number_in),
    .stamp_in            (loop_stamp_in),
    .number              (recovery_number),
    .history             (recovery_history),
    .history_zero        (recovery_history_zero),
    .stamp               (recovery_stamp),
    .number_updated      (number_updated),
    .stamp_updated       (stamp_updated),
    .duplicate           (recovery_duplicate),
    .rogue               (recovery_rogue),
    .take_any            (recovery_take_any),
    .out_of_order        (recovery_out_of_order)
  );

  assign duplicate = recovery_duplicate && !meter_discard;
  assign rogue = recovery_rogue && !meter_discard;
  assign take_any = recovery_take_any && !meter_discard;
  assign out_of_order = recovery_out_of_order && !meter_discard;

  // counter increments, applied a stage later
  logic       counted;
  logic       forward;
  logic       policing;
  logic [3:0] increment;

  assign counted = stage11.frame && stage11.hit;
  assign policing = filter_discard || meter_discard;
  assign forward = !stage11.hit || !(policing || recovery_duplicate || recovery_rogue);
  assign increment[0] = counted && forward;
  assign increment[1] = counted && (duplicate || rogue);
  assign increment[2] = counted && forward && recovery_out_of_order;
  assign increment[3] = counted && policing;

  // verdict
  logic [1:0]  color;
  logic [28:0] verdict;

  assign color = (stage11.hit && yellow) ? 2'd1 : (stage11.hit && red) ? 2'd2 : 2'd0;

  always_comb begin
    verdict = '0;
    verdict[4:0] = stage11.tag;
    verdict[13] = stage11.hit;
    verdict[14] = forward;
    if (stage11.hit) begin
      verdict[12:5] = stage11.slot;
      verdict[16:15] = color;
      verdict[17] = stage11_sdu_discard;
      verdict[18] = stage11_port_discard;
      verdict[19] = meter_discard;
      verdict[20] = duplicate;
      verdict[21] = rogue;
      verdict[22] = take_any;
      verdict[23] = out_of_order;
      verdict[24] = tagless;
    end
    verdict[27:25] = (stage11.hit && stage11_priority_override) ? stage11_priority_value : stage11.pcp;
    verdict[28] = stage11.dei || color == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
    end else begin
      result_held <= stage11.frame;
    end
  end

  assign result_valid = result_held && rst_n;

  always_ff @(posedge clk) begin
    result_data <= verdict;
  end

  // stage 12: state and counter writes
  logic stage12_recovery_write;
  logic stage12_meter_write;
  logic stage12_counter_write;
  logic [3:0] stage12_increment;
  logic stage12_counter_loop;
  logic [63:0] stage12_counter_base;

  always_ff @(posedge clk) begin
    stage12_writes <= rst_n && writes[11];
    stage12_management <= rst_n && stage11.management;
    stage12_slot <= stage11.slot;
    stage12_recovery <= {recovery_stamp, recovery_history, recovery_number};
    stage12_meter <= meter_word;
    stage12_increment <= increment;
    stage12_counter_loop <= stage11_loop_select;
    stage12_counter_base <= stage11_word[2];
    loop_history_zero <= recovery_history_zero;
    loop_number_updated <= number_updated;
    loop_stamp_updated <= stamp_updated;
    stage12_recovery_write <= writes[11] || (stage11.management && mgmt_write && mgmt_word[3:1] == 3'b010);
    stage12_meter_write <= writes[11] || (stage11.management && mgmt_write && mgmt_word[3:1] == 3'b011);
    stage12_counter_write <= (stage11.frame && stage11.hit) || (stage11.management && mgmt_write && mgmt_word[3:1] == 3'b100);
  end

  // counters are updated here against the written word of the operation before, so they stay out of the stage 11 loop
  logic [63:0] counter_in;
  logic [63:0] counter_word;

  assign counter_in = stage12_counter_loop ? stage13_word[2] : stage12_counter_base;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      counter_word[16 * field +: 16] = counter_in[16 * field +: 16] + {15'd0, stage12_increment[field]};
    end
  end

  assign stage12_state[0] = stage12_recovery;
  assign stage12_state[1] = stage12_meter;
  assign stage12_state[2] = counter_word;

  // management response
  logic [63:0] mgmt_state_word;
  logic [31:0] mgmt_state_half;

  always_comb begin
    case (mgmt_word[2:1])
      2'b10: mgmt_state_word = stage12_recovery;
      2'b11: mgmt_state_word = stage12_meter;
      default: mgmt_state_word = counter_in;
    endcase
  end

  assign mgmt_state_half = mgmt_word[0] ? mgmt_state_word[63:32] : mgmt_state_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_response_held <= 1'b0;
    end else begin
      mgmt_response_held <= stage12_management;
    end
  end

  assign mgmt_response_valid = mgmt_response_held && rst_n;

  // a reset closes every handshake output at once, so no transfer completes at an edge inside it
  assert property (@(posedge clk) !rst_n |-> dispatch_ready !== 1'b1 && mgmt_request_ready !== 1'b1 &&
    result_valid !== 1'b1 && mgmt_response_valid !== 1'b1);

  always_ff @(posedge clk) begin
    if (stage12_management) begin
      mgmt_response_error <= mgmt_word[3:2] == 2'b11;
      if (mgmt_word[3:2] == 2'b11) begin
        mgmt_response_data <= '0;
      end else if (mgmt_word >= 4'd4 && mgmt_word <= 4'd9) begin
        mgmt_response_data <= mgmt_state_half;
      end else begin
        mgmt_response_data <= mgmt_read_data;
      end
    end
  end

  assign mgmt_done = stage12_management;
  assign lock_valid = stage7_management || stage8.management || stage9.management || stage10.management
                      || stage11.management || stage12_management;

  // a management write lands only on its own half of the word
  assign state_write[0] = stage12_recovery_write;
  assign state_write[1] = stage12_meter_write;
  assign state_write[2] = stage12_counter_write;
  assign state_write_mask = !stage12_management ? {64{1'b1}} : mgmt_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      state_write_data[word] = stage12_management ? {mgmt_data, mgmt_data} : stage12_state[word];
    end
  end

  // stages 13 and 14 hold written words until every later read sees them
  always_ff @(posedge clk) begin
    stage13_writes <= rst_n && writes[12];
    stage13_slot <= stage12_slot;
    for (int word = 0; word < 3; word++) begin
      stage13_word[word] <= stage12_state[word];
      stage14_word[word] <= stage13_word[word];
    end
  end

endmodule
