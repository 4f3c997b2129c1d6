module tfp_clock_control #(
  parameter int DELAY_STAGES = 15
) (
  input  logic       clk,
  input  logic       pclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_enable,
  output logic [3:0] group_clk,
  output logic       apb_clk
);

  logic       shift_select;
  logic       capture_select;
  logic       core_root;
  logic       test_mode_n;
  logic       scan_clk_inverted;
  logic [3:0] capture_clk;
  logic [3:0] shift_gated;
  logic [3:0] shift_phase;

  assign shift_select = test_mode & scan_enable;
  assign capture_select = ~shift_select;

  // test clock multiplexer
  tfp_clock_mux u_core_root_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  // the stagger gates are built from a low-transparent latch and an and gate rather than an
  // integrated gate. timing then keeps the clock through a gate whose enable is a case constant,
  // and no test enable can open a gate at the change of scan_enable that it exists to hide.
  for (genvar g = 0; g < 4; g++) begin : g_capture
    logic enable_latched;
    logic gated_clk;

    DLLx1_ASAP7_75t_R u_latch (
      .CLK (core_root),
      .D   (capture_select),
      .Q   (enable_latched)
    );

    AND2x2_ASAP7_75t_R u_gate (
      .A (core_root),
      .B (enable_latched),
      .Y (gated_clk)
    );

    assign capture_clk[g] = gated_clk;
  end

  // shift phases
  // the inverted clock is held low outside test mode, which keeps the gate latches of groups 2
  // and 3 open and cleared while scan_clk is parked, so that their first shift entry is clean.
  INVx2_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  NOR2x2_ASAP7_75t_R u_scan_inverter (
    .A (scan_clk),
    .B (test_mode_n),
    .Y (scan_clk_inverted)
  );

  // groups 2 and 3 gate the inverted clock, whose gate latch is open only while scan_clk
  // is high. entering shift with scan_clk low therefore gives no edge.
  for (genvar g = 0; g < 4; g++) begin : g_shift
    logic phase_clk;
    logic enable_latched;
    logic gated_clk;

    assign phase_clk = g < 2 ? scan_clk : scan_clk_inverted;

    DLLx1_ASAP7_75t_R u_latch (
      .CLK (phase_clk),
      .D   (shift_select),
      .Q   (enable_latched)
    );

    AND2x2_ASAP7_75t_R u_gate (
      .A (phase_clk),
      .B (enable_latched),
      .Y (gated_clk)
    );

    assign shift_gated[g] = gated_clk;
  end

  assign shift_phase[0] = shift_gated[0];
  assign shift_phase[2] = shift_gated[2];

  tfp_delay_line #(
    .STAGES (DELAY_STAGES)
  ) u_delay_1 (
    .clk_in  (shift_gated[1]),
    .clk_out (shift_phase[1])
  );

  tfp_delay_line #(
    .STAGES (DELAY_STAGES)
  ) u_delay_3 (
    .clk_in  (shift_gated[3]),
    .clk_out (shift_phase[3])
  );

  // group roots
  // leaving shift, the select drops the high inverted phase at once, which is only a falling edge.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic root_clk;

    tfp_clock_mux u_group_mux (
      .clk0    (capture_clk[g]),
      .clk1    (shift_phase[g]),
      .select  (shift_select),
      .clk_out (root_clk)
    );

    assign group_clk[g] = root_clk;
  end

  // apb root, which shifts with group 1 at the centre of the spine
  tfp_clock_mux u_apb_root_mux (
    .clk0    (pclk),
    .clk1    (group_clk[1]),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

endmodule
