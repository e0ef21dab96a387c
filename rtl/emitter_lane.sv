// ==== emitter_lane.sv : template playback with Doppler rotation and gain ====

module emitter_lane #(
  parameter bit FAR_PORT = 1'b0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        armed,
  input  logic [8:0]  template_length_m1,
  input  logic [31:0] sample_time,

  // Launch
  input  logic        launch_valid,
  input  logic [31:0] launch_due,
  input  logic [15:0] launch_phase,
  input  logic [15:0] launch_gain,
  input  logic [23:0] launch_freq,
  output logic        lane_idle,

  // Template and oscillator reads
  output logic        tpl_read,
  output logic [8:0]  tpl_addr,
  input  logic [31:0] tpl_rdata,
  output logic        osc_read,
  output logic [7:0]  osc_addr,
  input  logic [31:0] osc_rdata,

  // Lane output
  output logic [23:0] lane_i,
  output logic [23:0] lane_q
);

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  // Every partial product row is carried at the widest product width. The
  // rotation only uses the low 29 bits, so the bits above are never read
  // and synthesis removes them.
  localparam int WIDTH = 36;

  typedef logic [WIDTH-1:0] row_t;

  function automatic row_t carry_save_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth row for multiplier bits {high, middle, low} at weight
  // 4^digit. A negative row is the inverted magnitude, and its +1 is added
  // by the caller at bit 2*digit.
  function automatic row_t booth_row(
    input logic [2:0] bits,
    input logic       negate,
    input row_t       multiplicand,
    input int         digit
  );
    logic one;
    logic two;
    logic negative;
    row_t magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ negate;
    magnitude = '0;
    if (one) begin
      magnitude = multiplicand;
    end
    if (two) begin
      magnitude = multiplicand << 1;
    end
    if (negative) begin
      magnitude = ~magnitude;
    end
    return magnitude << (2 * digit);
  endfunction

  // ===========================================================================
  // Launch registers
  // ===========================================================================

  // A lane on a far read port reads through an address register at the
  // macro pins and a transport register behind the capture flops, so it
  // reads LEAD samples ahead of the others and its stages are LEAD longer.
  localparam int LEAD = FAR_PORT ? 2 : 0;

  logic               gated_clk;
  logic               loaded;
  logic               reading;
  logic [LEAD+5:1]    stage_valid;
  logic [LEAD+3:0]    stage_first;
  logic               output_valid;
  logic               lane_enable;
  logic               reads_in_lead;

  logic [31:0]        due;
  logic [15:0]        start_phase;
  logic [15:0]        gain;
  logic [23:0]        frequency;
  logic [8:0]         last_address;
  logic               start;
  logic               start_loaded;
  logic               start_launch;
  logic [15:0]        first_phase;

  assign lane_enable = launch_valid | loaded | reading | (|stage_valid) | output_valid;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (launch_valid) begin
      due          <= launch_due;
      start_phase  <= launch_phase;
      gain         <= launch_gain;
      frequency    <= launch_freq;
      last_address <= template_length_m1;
    end
  end

  // ===========================================================================
  // Start compare and template walk
  // ===========================================================================

  // The addresses must leave the lane in the cycle whose sample time is the
  // due time less LEAD, so the start is taken one sample before that.
  if (FAR_PORT) begin : g_far_start
    // A launch comes 3 to 13 samples before the due time, so the low four
    // bits decide the compare. A head granted in its last window cycle is
    // launched in the start cycle itself, so the launch bus is compared too.
    logic [3:0]  start_due;
    logic [27:0] unused_due_bits;

    assign start_due       = sample_time[3:0] + 4'(LEAD + 1);
    assign start_loaded    = loaded & (due[3:0] == start_due);
    assign start_launch    = launch_valid & (launch_due[3:0] == start_due);
    assign first_phase     = start_launch ? launch_phase : start_phase;
    assign unused_due_bits = due[31:4];
  end else begin : g_near_start
    // The test for sample_time + 1 == due needs no carry chain: bit i of
    // the increment flips exactly when every lower bit of sample_time is 1.
    logic [31:0] lower_ones;
    logic [31:0] flipped;

    assign lower_ones[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_lower_ones
      assign lower_ones[bit_index] = &sample_time[bit_index-1:0];
    end

    assign flipped      = sample_time ^ due;
    assign start_loaded = loaded & (flipped == lower_ones);
    assign start_launch = 1'b0;
    assign first_phase  = start_phase;
  end

  assign start = start_loaded | start_launch;

  logic [8:0] address;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      reading <= 1'b0;
    end else if (!armed) begin
      loaded  <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (start) begin
        loaded <= 1'b0;
      end else if (launch_valid) begin
        loaded <= 1'b1;
      end
      if (start) begin
        reading <= 1'b1;
      end else if (address == last_address) begin
        reading <= 1'b0;
      end
    end
  end

  // A far lane reports busy for LEAD cycles after its last read, so that
  // every lane is free again in the same cycle after its echo.
  if (FAR_PORT) begin : g_lead_busy
    assign reads_in_lead = |stage_valid[LEAD:1];
  end else begin : g_no_lead
    assign reads_in_lead = 1'b0;
  end

  assign lane_idle = ~loaded & ~reading & ~reads_in_lead;

  // Template address and oscillator phase
  logic [23:0] phase;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      address <= '0;
      phase   <= {first_phase, 8'h00};
    end else if (reading) begin
      address <= address + 9'd1;
      phase   <= phase + frequency;
    end
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // Template word bits 31:24 are stored but never played.
  logic [23:0] template_data;
  logic [31:0] oscillator_data;

  if (FAR_PORT) begin : g_far_port
    logic        template_select;
    logic [8:0]  template_address;
    logic        oscillator_select;
    logic [7:0]  oscillator_address;
    logic [23:0] template_word;
    logic [31:0] oscillator_word;
    logic [7:0]  unused_template_bits;

    // Address registers by the port-1 pins
    // A lane gate's branch would have to run around the macros to reach
    // them, so they stay on core_clk beside the capture flops. The two
    // selects carry keep, so that synthesis leaves one at each macro.
    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        template_select   <= 1'b0;
        oscillator_select <= 1'b0;
      end else begin
        template_select   <= reading;
        oscillator_select <= reading;
      end
    end

    always_ff @(posedge core_clk) begin
      template_address   <= address;
      oscillator_address <= phase[23:16];
    end

    assign tpl_read = template_select;
    assign tpl_addr = template_address;
    assign osc_read = oscillator_select;
    assign osc_addr = oscillator_address;

    // Transport registers, from the capture flops to the lane
    always_ff @(posedge gated_clk) begin
      template_word   <= tpl_rdata[23:0];
      oscillator_word <= osc_rdata;
    end

    assign unused_template_bits = tpl_rdata[31:24];
    assign template_data        = template_word;
    assign oscillator_data      = oscillator_word;
  end else begin : g_near_port
    logic [7:0] unused_template_bits;

    assign tpl_read = reading;
    assign tpl_addr = address;
    assign osc_read = reading;
    assign osc_addr = phase[23:16];

    assign unused_template_bits = tpl_rdata[31:24];
    assign template_data        = tpl_rdata[23:0];
    assign oscillator_data      = osc_rdata;
  end

  // ===========================================================================
  // Stage control
  // ===========================================================================

  // The gain follows the first sample of each echo down the pipeline,
  // because a following launch may replace the launch register while the
  // last samples of a short template are still in flight. A disarm stops
  // the reads only, and the output stage masks what is left in flight.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_first  <= '0;
      output_valid <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[LEAD+4:1], reading};
      stage_first  <= {stage_first[LEAD+2:0], start};
      output_valid <= stage_valid[LEAD+5];
    end
  end

  logic [15:0] gain_e2;
  logic [15:0] gain_e4;

  always_ff @(posedge gated_clk) begin
    if (stage_first[LEAD+1]) begin
      gain_e2 <= gain;
    end
    if (stage_first[LEAD+3]) begin
      gain_e4 <= gain_e2;
    end
  end

  // ===========================================================================
  // E2: rotation partial products
  // ===========================================================================

  logic signed [11:0] template_i;
  logic signed [11:0] template_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign template_i = template_data[23:12];
  assign template_q = template_data[11:0];
  assign cosine     = oscillator_data[31:16];
  assign sine       = oscillator_data[15:0];

  // ri = I*c - Q*s and rq = I*s + Q*c, each as 12 Booth rows and a row of
  // the last two negation bits, reduced to carry-save form.
  logic [115:0] rotate_i_rows;
  logic [115:0] rotate_q_rows;

  function automatic logic [115:0] rotation_carry_save(
    input logic [11:0] first_multiplier,
    input logic [15:0] first_multiplicand,
    input logic [11:0] second_multiplier,
    input logic [15:0] second_multiplicand,
    input logic        second_negate
  );
    row_t        rows [13];
    row_t        first_wide;
    row_t        second_wide;
    logic [12:0] first_bits;
    logic [12:0] second_bits;
    logic [5:0]  first_negative;
    logic [5:0]  second_negative;
    row_t        level1 [9];
    row_t        level2 [6];
    row_t        level3 [4];

    first_wide  = row_t'(signed'(first_multiplicand));
    second_wide = row_t'(signed'(second_multiplicand));
    first_bits  = {first_multiplier, 1'b0};
    second_bits = {second_multiplier, 1'b0};

    // Booth rows
    for (int digit = 0; digit < 6; digit++) begin
      rows[digit]     = booth_row(first_bits[2*digit +: 3], 1'b0, first_wide, digit);
      rows[digit + 6] = booth_row(second_bits[2*digit +: 3], second_negate, second_wide, digit);
      first_negative[digit]  = first_bits[2*digit + 2];
      second_negative[digit] = second_bits[2*digit + 2] ^ second_negate;
    end

    // Negation bits
    // Row d+1 is zero below bit 2d+2, so the +1 of row d goes into its
    // free bit 2d. The last row of each product shares a half adder.
    for (int digit = 0; digit < 5; digit++) begin
      rows[digit + 1][2*digit] = first_negative[digit];
      rows[digit + 7][2*digit] = second_negative[digit];
    end
    rows[12]     = '0;
    rows[12][10] = first_negative[5] ^ second_negative[5];
    rows[12][11] = first_negative[5] & second_negative[5];

    // Reduction, 13 to 2 rows
    for (int group = 0; group < 4; group++) begin
      level1[2*group]     = carry_save_sum(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
      level1[2*group + 1] = carry_save_carry(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
    end
    level1[8] = rows[12];

    for (int group = 0; group < 3; group++) begin
      level2[2*group]     = carry_save_sum(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
      level2[2*group + 1] = carry_save_carry(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level3[2*group]     = carry_save_sum(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
      level3[2*group + 1] = carry_save_carry(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
    end

    return {29'(level3[3]), 29'(level3[2]), 29'(level3[1]), 29'(level3[0])};
  endfunction

  // The last two reduction levels run in E3 ahead of the add, because the
  // Booth rows start from the capture flops and fill E2 on their own.
  always_ff @(posedge gated_clk) begin
    rotate_i_rows <= rotation_carry_save(template_i, cosine, template_q, sine, 1'b1);
    rotate_q_rows <= rotation_carry_save(template_i, sine, template_q, cosine, 1'b0);
  end

  // ===========================================================================
  // E3: rotation sums
  // ===========================================================================

  // The sums take 21 bits, one more than a sine table needs, so that a word
  // with cosine and sine both at -1 still gives the exact product.
  logic [20:0] rotated_i;
  logic [20:0] rotated_q;

  function automatic logic [20:0] rotation_sum(input logic [115:0] packed_rows);
    logic [28:0] rows [4];
    logic [28:0] level_sum;
    logic [28:0] level_carry;
    logic [28:0] sum;
    logic [28:0] carry;

    for (int row = 0; row < 4; row++) begin
      rows[row] = packed_rows[29*row +: 29];
    end

    level_sum   = 29'(carry_save_sum(row_t'(rows[0]), row_t'(rows[1]), row_t'(rows[2])));
    level_carry = 29'(carry_save_carry(row_t'(rows[0]), row_t'(rows[1]), row_t'(rows[2])));
    sum         = 29'(carry_save_sum(row_t'(level_sum), row_t'(level_carry), row_t'(rows[3])));
    carry       = 29'(carry_save_carry(row_t'(level_sum), row_t'(level_carry), row_t'(rows[3])));
    return 21'((sum + carry) >> 8);
  endfunction

  always_ff @(posedge gated_clk) begin
    rotated_i <= rotation_sum(rotate_i_rows);
    rotated_q <= rotation_sum(rotate_q_rows);
  end

  // ===========================================================================
  // E4: gain partial products
  // ===========================================================================

  // The unsigned gain is the Booth multiplier, nine rows over 18 bits. The
  // top row is never negative. The low 12 bits are added here and only
  // their carry is kept, since the shift drops them.
  logic [23:0] gain_i_sum;
  logic [23:0] gain_i_carry;
  logic        gain_i_low_carry;
  logic [23:0] gain_q_sum;
  logic [23:0] gain_q_carry;
  logic        gain_q_low_carry;

  function automatic logic [48:0] gain_carry_save(
    input logic [20:0] rotated,
    input logic [15:0] multiplier
  );
    row_t        rows [9];
    row_t        wide;
    logic [18:0] bits;
    logic [8:0]  negative;
    row_t        level1 [6];
    row_t        level2 [4];
    row_t        level3 [3];
    row_t        sum;
    row_t        carry;
    logic        low_carry;

    wide = row_t'(signed'(rotated));
    bits = {2'b00, multiplier, 1'b0};

    // Booth rows
    for (int digit = 0; digit < 9; digit++) begin
      rows[digit]     = booth_row(bits[2*digit +: 3], 1'b0, wide, digit);
      negative[digit] = bits[2*digit + 2];
    end

    // Negation bits
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit + 1][2*digit] = negative[digit];
    end

    // Reduction, 9 to 2 rows
    for (int group = 0; group < 3; group++) begin
      level1[2*group]     = carry_save_sum(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
      level1[2*group + 1] = carry_save_carry(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level2[2*group]     = carry_save_sum(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
      level2[2*group + 1] = carry_save_carry(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end

    level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    sum   = carry_save_sum(level3[0], level3[1], level3[2]);
    carry = carry_save_carry(level3[0], level3[1], level3[2]);

    // Low bits
    low_carry = 1'(({1'b0, sum[11:0]} + {1'b0, carry[11:0]}) >> 12);
    return {low_carry, carry[35:12], sum[35:12]};
  endfunction

  always_ff @(posedge gated_clk) begin
    {gain_i_low_carry, gain_i_carry, gain_i_sum} <= gain_carry_save(rotated_i, gain_e4);
    {gain_q_low_carry, gain_q_carry, gain_q_sum} <= gain_carry_save(rotated_q, gain_e4);
  end

  // ===========================================================================
  // E5: gain sums and lane output
  // ===========================================================================

  logic [23:0] gained_i;
  logic [23:0] gained_q;

  assign gained_i = gain_i_sum + gain_i_carry + {23'd0, gain_i_low_carry};
  assign gained_q = gain_q_sum + gain_q_carry + {23'd0, gain_q_low_carry};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
    end else if (stage_valid[LEAD+5]) begin
      lane_i <= gained_i;
      lane_q <= gained_q;
    end else begin
      lane_i <= '0;
      lane_q <= '0;
    end
  end

endmodule
