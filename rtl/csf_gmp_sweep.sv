module csf_gmp_sweep #(
  parameter int TRIBUTARIES = 80,
  parameter int PM          = 15200
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      pass_start,
  input  logic [1:0]                pass_new,
  input  logic                      last_start,

  input  logic [14*TRIBUTARIES-1:0] cm_in,
  input  logic [14*TRIBUTARIES-1:0] cm_in_first,
  input  logic [14*TRIBUTARIES-1:0] cm_out,
  input  logic [14*TRIBUTARIES-1:0] cm_out_first,

  output logic [TRIBUTARIES-1:0]    data_in_even,
  output logic [TRIBUTARIES-1:0]    data_in_odd,
  output logic [TRIBUTARIES-1:0]    data_out_even,
  output logic [TRIBUTARIES-1:0]    data_out_odd
);

  // Every tributary steps its accumulator once a pass. The sweep starts when
  // a pass starts at stage B, takes a fifth of the tributaries a cycle, and
  // writes the flags of the next pass before that pass reaches B, after the
  // last lane of the pass before has read the same flags.
  localparam int STEPS = 5;
  localparam int UNITS = (TRIBUTARIES + STEPS - 1) / STEPS;
  localparam logic [14:0] PM_WIDE = 15'(PM);

  logic [2:0] step;
  logic       parity;
  logic       first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd5;
      parity <= 1'b0;
      first <= 1'b0;
    end else if (pass_start) begin
      step <= 3'd1;
      parity <= !pass_new[0];
      first <= last_start;
    end else if (step != 3'd5) begin
      step <= step + 3'd1;
    end
  end

  logic [2:0] issue_step;
  logic       issue;
  logic       issue_parity;
  logic       issue_first;

  assign issue = pass_start || step != 3'd5;
  assign issue_step = pass_start ? 3'd0 : step;
  assign issue_parity = pass_start ? !pass_new[0] : parity;
  assign issue_first = pass_start ? last_start : first;

  // Packed, so that the writes on each part's own gated clock are not read
  // as one memory with write ports on several clocks.
  logic [TRIBUTARIES-1:0][13:0] acc_in;
  logic [TRIBUTARIES-1:0][13:0] acc_out;

  // operand select
  logic [13:0] pick_acc_in [UNITS];
  logic [13:0] pick_acc_out [UNITS];
  logic [13:0] pick_cm_in [UNITS];
  logic [13:0] pick_cm_out [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      pick_acc_in[unit] = '0;
      pick_acc_out[unit] = '0;
      pick_cm_in[unit] = '0;
      pick_cm_out[unit] = '0;
      for (int part = 0; part < STEPS; part++) begin
        if (part * UNITS + unit < TRIBUTARIES && issue_step == 3'(part)) begin
          pick_acc_in[unit] = acc_in[part*UNITS+unit];
          pick_acc_out[unit] = acc_out[part*UNITS+unit];
          pick_cm_in[unit] = issue_first ? cm_in_first[14*(part*UNITS+unit) +: 14] : cm_in[14*(part*UNITS+unit) +: 14];
          pick_cm_out[unit] = issue_first ? cm_out_first[14*(part*UNITS+unit) +: 14] : cm_out[14*(part*UNITS+unit) +: 14];
        end
      end
      if (issue_first) begin
        pick_acc_in[unit] = '0;
        pick_acc_out[unit] = '0;
      end
    end
  end

  logic        work;
  logic [2:0]  work_step;
  logic        work_parity;
  logic [13:0] work_acc_in [UNITS];
  logic [13:0] work_acc_out [UNITS];
  logic [13:0] work_cm_in [UNITS];
  logic [13:0] work_cm_out [UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work <= 1'b0;
      work_step <= 3'd0;
      work_parity <= 1'b0;
      for (int unit = 0; unit < UNITS; unit++) begin
        work_acc_in[unit] <= '0;
        work_acc_out[unit] <= '0;
        work_cm_in[unit] <= '0;
        work_cm_out[unit] <= '0;
      end
    end else begin
      work <= issue;
      work_step <= issue_step;
      work_parity <= issue_parity;
      for (int unit = 0; unit < UNITS; unit++) begin
        work_acc_in[unit] <= pick_acc_in[unit];
        work_acc_out[unit] <= pick_acc_out[unit];
        work_cm_in[unit] <= pick_cm_in[unit];
        work_cm_out[unit] <= pick_cm_out[unit];
      end
    end
  end

  // data when the accumulator passes Pm
  logic [14:0] sum_in [UNITS];
  logic [14:0] sum_out [UNITS];
  logic [14:0] rest_in [UNITS];
  logic [14:0] rest_out [UNITS];
  logic        flag_in [UNITS];
  logic        flag_out [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      sum_in[unit] = {1'b0, work_acc_in[unit]} + {1'b0, work_cm_in[unit]};
      sum_out[unit] = {1'b0, work_acc_out[unit]} + {1'b0, work_cm_out[unit]};
      rest_in[unit] = sum_in[unit] - PM_WIDE;
      rest_out[unit] = sum_out[unit] - PM_WIDE;
      flag_in[unit] = sum_in[unit] >= PM_WIDE;
      flag_out[unit] = sum_out[unit] >= PM_WIDE;
    end
  end

  // Accumulators and flags of one step share a clock gate and the write
  // buses of the units. A reset opens every gate while the units give zero.
  for (genvar part = 0; part < STEPS; part++) begin : g_part
    logic acc_clk;
    logic even_clk;
    logic odd_clk;
    logic part_open;

    assign part_open = work && work_step == 3'(part);

    csf_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (part_open || !rst_n),
      .test_enable (test_enable),
      .gclk        (acc_clk)
    );

    csf_clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((part_open && !work_parity) || !rst_n),
      .test_enable (test_enable),
      .gclk        (even_clk)
    );

    csf_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((part_open && work_parity) || !rst_n),
      .test_enable (test_enable),
      .gclk        (odd_clk)
    );

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      if (part * UNITS + unit < TRIBUTARIES) begin : g_used
        always_ff @(posedge acc_clk) begin
          acc_in[part*UNITS+unit] <= flag_in[unit] ? rest_in[unit][13:0] : sum_in[unit][13:0];
          acc_out[part*UNITS+unit] <= flag_out[unit] ? rest_out[unit][13:0] : sum_out[unit][13:0];
        end

        always_ff @(posedge even_clk) begin
          data_in_even[part*UNITS+unit] <= flag_in[unit];
          data_out_even[part*UNITS+unit] <= flag_out[unit];
        end

        always_ff @(posedge odd_clk) begin
          data_in_odd[part*UNITS+unit] <= flag_in[unit];
          data_out_odd[part*UNITS+unit] <= flag_out[unit];
        end
      end
    end
  end

endmodule
