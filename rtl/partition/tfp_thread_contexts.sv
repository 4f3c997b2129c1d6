module tfp_thread_contexts #(
  parameter int CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         running,
  input  logic [26:0]  time_now,
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [146:0] dispatch_data,
  input  logic         mgmt_request_valid,
  output logic         mgmt_request_ready,
  input  logic         mgmt_request_write,
  input  logic [11:0]  mgmt_request_address,
  input  logic [31:0]  mgmt_request_data,
  input  logic         mgmt_done,
  input  logic         lock_valid,
  input  logic [5:0]   lock_set,
  input  logic         issue_hold,
  output logic         issue_valid,
  output logic [2:0]   issue_kind,
  output logic [146:0] issue_payload
);

  // a visit can be raised up to 32 cycles after the one before it was taken, so forcing it after 4,060 cycles of
  // waiting keeps visits at most 4,096 cycles apart and every stream visited within 2^20 cycles
  localparam int SWEEP_PATIENCE = 4060;

  // kind is one-hot: frame, sweep visit, management request from bit 0
  logic [CONTEXTS-1:0] occupied;
  logic [2:0]          kind [CONTEXTS];
  logic [5:0]          set [CONTEXTS];
  logic [146:0]        payload [CONTEXTS];
  logic [CONTEXTS-1:0] older [CONTEXTS];
  logic [CONTEXTS-1:0] occupied_next;

  // issue: the oldest context whose set is not locked
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] issue_select;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      eligible[i] = occupied[i] && !(lock_valid && set[i] == lock_set) && !issue_hold;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      issue_select[i] = eligible[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (eligible[j] && older[j][i]) begin
          issue_select[i] = 1'b0;
        end
      end
    end
  end

  // the age order is total, so some context issues whenever one is eligible
  always_comb begin
    issue_valid = |eligible;
    issue_kind = '0;
    issue_payload = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      issue_kind = issue_kind | (kind[i] & {3{issue_select[i]}});
      issue_payload = issue_payload | (payload[i] & {147{issue_select[i]}});
    end
  end

  // free contexts in index order
  logic [CONTEXTS-1:0] free_first;
  logic [CONTEXTS-1:0] free_second;
  logic [CONTEXTS-1:0] free_third;
  logic                mgmt_reserved;
  logic                sweep_reserved;

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  assign free_first = lowest(~occupied);
  assign free_second = lowest(~occupied & ~free_first);
  assign free_third = lowest(~occupied & ~free_first & ~free_second);

  // a management request is older than a visit, and a visit older than a frame, taken on the same edge
  logic                mgmt_request_open;
  logic                dispatch_open;
  logic                mgmt_take;
  logic                sweep_take;
  logic                dispatch_take;
  logic [CONTEXTS-1:0] mgmt_target;
  logic [CONTEXTS-1:0] sweep_target;
  logic [CONTEXTS-1:0] dispatch_target;
  logic [CONTEXTS-1:0] taken;

  assign mgmt_take = mgmt_request_valid && mgmt_request_open;
  assign dispatch_take = dispatch_valid && dispatch_open;

  assign mgmt_target = mgmt_take ? free_first : '0;
  assign sweep_target = !sweep_take ? '0 : mgmt_reserved ? free_second : free_first;

  always_comb begin
    case ({mgmt_reserved, sweep_reserved})
      2'b00: dispatch_target = free_first;
      2'b11: dispatch_target = free_third;
      default: dispatch_target = free_second;
    endcase
    if (!dispatch_take) begin
      dispatch_target = '0;
    end
  end

  assign taken = mgmt_target | sweep_target | dispatch_target;

  // context registers keep the locking set in bits 10:5
  logic [146:0] frame_payload;
  logic [146:0] sweep_payload;
  logic [146:0] mgmt_payload;
  logic [7:0]   sweep_stream;

  always_comb begin
    frame_payload = dispatch_data;
    if (dispatch_data[11]) begin
      frame_payload[10:5] = dispatch_data[19:14];
    end
  end

  always_comb begin
    sweep_payload = '0;
    sweep_payload[10:5] = sweep_stream[7:2];
    sweep_payload[11] = 1'b1;
    sweep_payload[19:12] = sweep_stream;
    sweep_payload[146:120] = time_now;
  end

  always_comb begin
    mgmt_payload = '0;
    mgmt_payload[10:5] = mgmt_request_address[11:6];
    mgmt_payload[11] = 1'b1;
    mgmt_payload[19:12] = mgmt_request_address[11:4];
    mgmt_payload[23:20] = mgmt_request_address[3:0];
    mgmt_payload[24] = mgmt_request_write;
    mgmt_payload[56:25] = mgmt_request_data;
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic         gated_clk;
    logic [146:0] entry;
    logic [2:0]   entry_kind;
    logic [CONTEXTS-1:0] entry_older;

    tfp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (taken[i]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (mgmt_target[i]) begin
        entry <= mgmt_payload;
      end else if (sweep_target[i]) begin
        entry <= sweep_payload;
      end else begin
        entry <= frame_payload;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_kind <= '0;
      end else if (taken[i]) begin
        entry_kind <= {mgmt_target[i], sweep_target[i], dispatch_target[i]};
      end
    end

    // entry_older[j] is set when this context holds an older entry than context j
    always_ff @(posedge clk) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (taken[i]) begin
          entry_older[j] <= (mgmt_target[i] && (sweep_target[j] || dispatch_target[j]))
                            || (sweep_target[i] && dispatch_target[j]);
        end else if (taken[j]) begin
          entry_older[j] <= 1'b1;
        end
      end
    end

    assign payload[i] = entry;
    assign set[i] = entry[10:5];
    assign kind[i] = entry_kind;
    assign older[i] = entry_older;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  assign occupied_next = (occupied & ~issue_select) | taken;

  // free contexts as a thermometer, bit k set while k or more are free
  // The takes from the ports shift last because the ports arrive late in the cycle.
  logic [CONTEXTS:1] free_at_least;
  logic [CONTEXTS:1] free_issued;
  logic [CONTEXTS:1] free_kept;
  logic [CONTEXTS:1] free_after;

  assign free_issued = issue_valid ? {free_at_least[CONTEXTS-1:1], 1'b1} : free_at_least;
  assign free_kept = free_issued >> sweep_take;

  always_comb begin
    if (dispatch_take && mgmt_take) begin
      free_after = free_kept >> 2;
    end else if (dispatch_take || mgmt_take) begin
      free_after = free_kept >> 1;
    end else begin
      free_after = free_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_at_least <= '1;
    end else begin
      free_at_least <= free_after;
    end
  end

  // management request
  logic       mgmt_busy;
  logic [4:0] mgmt_wait;
  logic       mgmt_ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_busy <= 1'b0;
      mgmt_wait <= '0;
      mgmt_request_open <= 1'b0;
    end else begin
      mgmt_busy <= mgmt_take || (mgmt_busy && !mgmt_done);
      if (mgmt_take || !mgmt_request_valid) begin
        mgmt_wait <= '0;
      end else if (!mgmt_wait[4]) begin
        mgmt_wait <= mgmt_wait + 5'd1;
      end
      mgmt_request_open <= mgmt_ready_next;
    end
  end

  assign mgmt_reserved = mgmt_request_open;

  // idle sweep: one visit every 32 cycles, in stream order
  logic [4:0]  sweep_timer;
  logic        sweep_due;
  logic        sweep_pending;
  logic        sweep_pending_next;
  logic [11:0] sweep_wait;
  logic [11:0] sweep_wait_next;
  logic        sweep_raise;
  logic        sweep_forced;
  logic        sweep_take_next;

  assign sweep_raise = running && (sweep_timer == 5'd31 || sweep_due) && (!sweep_pending || sweep_take);
  assign sweep_pending_next = sweep_raise || (sweep_pending && !sweep_take);

  always_comb begin
    sweep_wait_next = sweep_wait;
    if (sweep_raise) begin
      sweep_wait_next = '0;
    end else if (sweep_pending && sweep_wait < 12'(SWEEP_PATIENCE)) begin
      sweep_wait_next = sweep_wait + 12'd1;
    end
  end

  assign sweep_forced = sweep_wait_next == 12'(SWEEP_PATIENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_timer <= '0;
      sweep_due <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_wait <= '0;
      sweep_take <= 1'b0;
      sweep_stream <= '0;
    end else begin
      if (running) begin
        sweep_timer <= sweep_timer + 5'd1;
      end
      if (sweep_timer == 5'd31 && sweep_pending && !sweep_take) begin
        sweep_due <= 1'b1;
      end else if (sweep_raise) begin
        sweep_due <= 1'b0;
      end
      sweep_pending <= sweep_pending_next;
      sweep_wait <= sweep_wait_next;
      sweep_take <= sweep_take_next;
      if (sweep_take) begin
        sweep_stream <= sweep_stream + 8'd1;
      end
    end
  end

  assign sweep_reserved = sweep_take;

  // reservations for each value of issue and the two valid inputs
  // Each case is worked out from registers alone, and issue and the valid inputs only select one. The ports arrive
  // late in the cycle, and a count and compare after them did not meet timing.
  logic [7:0] mgmt_ready_choice;
  logic [7:0] sweep_take_choice;
  logic [7:0] dispatch_ready_choice;
  logic       dispatch_ready_next;

  for (genvar choice = 0; choice < 8; choice++) begin : g_choice
    logic              dispatch_taken;
    logic              mgmt_taken;
    logic [CONTEXTS:1] choice_issued;
    logic [CONTEXTS:1] free;
    logic              mgmt_patient;
    logic              mgmt_ready;
    logic              sweep_ready;

    assign choice_issued = choice[2] ? {free_at_least[CONTEXTS-1:1], 1'b1} : free_at_least;
    assign dispatch_taken = choice[1] && dispatch_open;
    assign mgmt_taken = choice[0] && mgmt_request_open;
    assign free = ((choice_issued >> sweep_take) >> dispatch_taken) >> mgmt_taken;

    // it keeps one context for dispatch until it has waited 16 cycles
    assign mgmt_patient = choice[0] && (mgmt_wait[4] || mgmt_wait == 5'd15);
    assign mgmt_ready = running && !mgmt_taken && !(mgmt_busy && !mgmt_done) && free[mgmt_patient ? 1 : 2];

    // a visit takes a context that dispatch can spare, or the last one after waiting
    assign sweep_ready = sweep_pending_next && free[int'(mgmt_ready) + (sweep_forced ? 1 : 2)];

    assign mgmt_ready_choice[choice] = mgmt_ready;
    assign sweep_take_choice[choice] = sweep_ready;

    // dispatch gets a context that is left after the reservations
    assign dispatch_ready_choice[choice] = running && free[1 + int'(mgmt_ready) + int'(sweep_ready)];
  end

  assign mgmt_ready_next = mgmt_ready_choice[{issue_valid, dispatch_valid, mgmt_request_valid}];
  assign sweep_take_next = sweep_take_choice[{issue_valid, dispatch_valid, mgmt_request_valid}];
  assign dispatch_ready_next = dispatch_ready_choice[{issue_valid, dispatch_valid, mgmt_request_valid}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_open <= 1'b0;
    end else begin
      dispatch_open <= dispatch_ready_next;
    end
  end

  // a reset closes both ports at once, not at the next edge
  assign dispatch_ready = dispatch_open && rst_n;
  assign mgmt_request_ready = mgmt_request_open && rst_n;

endmodule
