// ============================================================================
// hrg_fir.sv
// Envelope FIR with partial words and MAC lanes
// ============================================================================

module hrg_fir
  import crx_pkg::*;
#(
  parameter int ENV_TAPS = 49,
  parameter int NCOEF    = (ENV_TAPS + 1) / 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Job of age 1 at its ENV write
  input  logic               start,
  input  logic [2:0]         start_station,
  input  logic [6:0]         start_count,
  input  logic               start_wrapped,
  input  logic [15:0]        env_sample,

  input  logic [NCOEF*16-1:0] coef,

  // ENV
  output logic               env_men,
  output logic               env_wen,
  output logic [7:0]         env_addr,
  output logic [63:0]        env_din,
  input  logic [63:0]        env_dout,

  output logic signed [15:0] fir_out
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int CENTRE = (ENV_TAPS - 1) / 2;
  localparam int LAST_CYCLE = 18;

  // Taps of lane L, k = 4 step + L
  function automatic int lane_taps(input int lane);
    return (ENV_TAPS - 1 - lane) / 4 + 1;
  endfunction

  // First free MAC cycle of lanes 1 to 3, whatever the phase
  function automatic int drain_free(input int lane);
    return lane_taps(lane) + 1;
  endfunction

  // Lane 0 steps taken over by lanes 1 to 3 in their free cycles, in order
  function automatic int drain_start(input int lane);
    int first;
    first = 0;
    for (int l = 1; l < lane; l++) begin
      first = first + LAST_CYCLE + 1 - drain_free(l);
    end
    return (first < lane_taps(0)) ? first : lane_taps(0);
  endfunction

  function automatic int drain_length(input int lane);
    int room;
    room = LAST_CYCLE + 1 - drain_free(lane);
    return (drain_start(lane) + room < lane_taps(0)) ? room : lane_taps(0) - drain_start(lane);
  endfunction

  function automatic int drain_position(input int lane);
    return drain_free(lane) - 1 - drain_start(lane);
  endfunction

  // Lane 0 goes through a delay line when the free cycles of the other lanes hold all of its taps
  localparam bit DEFER = drain_start(3) + drain_length(3) == lane_taps(0);
  localparam int FIRST_MAC = DEFER ? 1 : 0;
  localparam int DELAY_DEPTH = DEFER ? drain_position(1) + 1 : 1;

  // Packed, so that synthesis keeps the ring as registers under the RTL's names
  logic [7:0][47:0]   partial;
  logic [63:0]        current_word;
  logic [1:0]         start_phase;
  logic               job_clk;

  logic [15:0]        newest_hold;
  logic [63:0]        word_hold;
  logic [2:0]         job_station;
  logic [4:0]         job_word;
  logic [1:0]         job_phase;
  logic [6:0]         job_count;
  logic               job_wrapped;

  logic               seq_active;
  logic [4:0]         seq_cycle;
  logic [4:0]         read_word;
  logic               read_now;
  logic [4:0]         read_limit;
  logic [5:0]         read_back;
  logic [4:0]         read_address;

  logic [4:0]         lane_step [0:3];
  logic [6:0]         lane_tap [0:3];
  logic [1:0]         lane_slice [0:3];
  logic               lane_used [0:3];
  logic               lane_drain [0:3];

  logic               index_valid;
  logic               index_first;
  logic               index_last;
  logic [3:0]         index_used;
  logic [3:0]         index_drain;
  logic [4:0]         index_step [0:3];
  logic [1:0]         index_slice [0:3];

  logic signed [15:0] lane_sample [0:3];
  logic signed [15:0] lane_operand_coef [0:3];
  logic signed [15:0] history [0:DELAY_DEPTH-1];
  logic               data_valid;
  logic               data_last;

  logic               product_last;
  logic               acc_last;
  logic signed [35:0] lane_acc [0:3];

  logic               sum_valid;
  logic signed [37:0] lane_sum;
  logic signed [18:0] rounded;
  logic               sum_clk;
  logic               output_clk;

  // Coefficient of tap 4 step + lane, or of lane 0 tap 4 step when draining, folded onto the symmetric bank
  function automatic logic [15:0] lane_coef(input int lane, input logic [4:0] step, input logic drain,
                                            input logic [NCOEF*16-1:0] bank);
    int tap;
    int index;
    lane_coef = 16'd0;
    for (int q = 0; q < 19; q++) begin
      tap = 4 * q + lane;
      index = (tap <= CENTRE) ? tap : ENV_TAPS - 1 - tap;
      if (!drain && step == 5'(q) && index >= 0) begin
        lane_coef = bank[16*index +: 16];
      end
    end
    if (DEFER && lane > 0) begin
      for (int q = drain_start(lane); q < drain_start(lane) + drain_length(lane); q++) begin
        tap = 4 * q;
        index = (tap <= CENTRE) ? tap : ENV_TAPS - 1 - tap;
        if (drain && step == 5'(q)) begin
          lane_coef = bank[16*index +: 16];
        end
      end
    end
  endfunction

  // Current word and partial-word ring
  assign start_phase = start_count[1:0];

  always_comb begin
    current_word = 64'd0;
    for (int j = 0; j < 4; j++) begin
      if (j < int'(start_phase)) begin
        if (j < 3) begin
          current_word[16*j +: 16] = partial[0][16*j +: 16];
        end
      end else if (j == int'(start_phase)) begin
        current_word[16*j +: 16] = env_sample;
      end
    end
  end

  // Ring and job registers
  clk_gate u_job_gate (
    .clk         (clk),
    .enable      (start || in_reset),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  // No reset: a slice is written before any tap reads it, and unused lanes are masked.
  always_ff @(posedge job_clk) begin
    for (int e = 0; e < 7; e++) begin
      partial[e] <= partial[e+1];
    end
    partial[7] <= current_word[47:0];
  end

  // The newest ring entry holds the lower three slices of the current word until the next job starts
  assign word_hold = {newest_hold, partial[7]};

  // Job registers
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_hold <= 16'd0;
      job_station <= 3'd0;
      job_word <= 5'd0;
      job_phase <= 2'd0;
      job_count <= 7'd0;
      job_wrapped <= 1'b0;
    end else begin
      newest_hold <= current_word[63:48];
      job_station <= start_station;
      job_word <= start_count[6:2];
      job_phase <= start_phase;
      job_count <= start_count;
      job_wrapped <= start_wrapped;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_cycle <= 5'd0;
    end else if (start) begin
      seq_active <= 1'b1;
      seq_cycle <= 5'd0;
    end else if (seq_active) begin
      seq_active <= seq_cycle != 5'(LAST_CYCLE);
      seq_cycle <= seq_cycle + 5'd1;
    end
  end

  // ENV port: word write at the start, older words read one per cycle
  assign read_limit = 5'((ENV_TAPS + 2 - int'(job_phase)) / 4);
  assign read_word = seq_cycle + 5'd1;
  assign read_now = seq_active && seq_cycle != 5'(LAST_CYCLE) && read_word <= read_limit;
  assign read_back = {1'b0, job_word} - {1'b0, read_word};
  assign read_address = read_back[5] ? 5'(read_back + 6'(ENV_RING)) : read_back[4:0];

  always_comb begin
    env_men = 1'b0;
    env_wen = 1'b0;
    env_addr = 8'd0;
    env_din = current_word;
    if (start) begin
      env_men = start_phase == 2'd3;
      env_wen = 1'b1;
      env_addr = {start_station, start_count[6:2]};
    end else if (read_now) begin
      env_men = 1'b1;
      env_addr = {job_station, read_address};
    end
  end

  // Lane L takes the slice whose tap is L mod 4, so it only needs every fourth coefficient.
  // In its drain cycles a lane takes a lane 0 tap from the delay line instead.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_step[lane] = (lane > int'(job_phase)) ? seq_cycle - 5'd1 : seq_cycle;
      lane_tap[lane] = {lane_step[lane], 2'(lane)};
      lane_slice[lane] = job_phase - 2'(lane);
      lane_used[lane] = !(lane > int'(job_phase) && seq_cycle == 5'd0)
                        && lane_tap[lane] <= 7'(ENV_TAPS - 1)
                        && (job_wrapped || lane_tap[lane] <= job_count);
      lane_drain[lane] = 1'b0;
      if (DEFER && lane > 0) begin
        lane_drain[lane] = seq_active
                           && seq_cycle >= 5'(drain_free(lane))
                           && seq_cycle < 5'(drain_free(lane) + drain_length(lane));
        if (lane_drain[lane]) begin
          lane_step[lane] = seq_cycle - 5'(drain_free(lane) - drain_start(lane));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_first <= 1'b0;
      index_last <= 1'b0;
      index_used <= 4'd0;
      index_drain <= 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        index_step[lane] <= 5'd0;
        index_slice[lane] <= 2'd0;
      end
    end else begin
      index_valid <= seq_active;
      index_first <= seq_active && seq_cycle == 5'd0;
      index_last <= seq_active && seq_cycle == 5'(LAST_CYCLE);
      for (int lane = 0; lane < 4; lane++) begin
        index_used[lane] <= lane_used[lane];
        index_drain[lane] <= lane_drain[lane];
        index_step[lane] <= lane_step[lane];
        index_slice[lane] <= lane_slice[lane];
      end
    end
  end

  // Operands: current word first, then ENV words two cycles after their read
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (index_drain[lane]) begin
        lane_sample[lane] = history[drain_position(lane)];
      end else if (!index_used[lane]) begin
        lane_sample[lane] = 16'sd0;
      end else if (index_first) begin
        lane_sample[lane] = word_hold[16*index_slice[lane] +: 16];
      end else begin
        lane_sample[lane] = env_dout[16*index_slice[lane] +: 16];
      end
      lane_operand_coef[lane] = lane_coef(lane, index_step[lane], index_drain[lane], coef);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= index_valid;
      data_last <= index_last;
    end
  end

  // Lane 0 history, a delay line that shifts every cycle
  if (DEFER) begin : g_history
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DELAY_DEPTH; i++) begin
          history[i] <= 16'sd0;
        end
      end else begin
        history[0] <= lane_sample[0];
        for (int i = 1; i < DELAY_DEPTH; i++) begin
          history[i] <= history[i-1];
        end
      end
    end
  end else begin : g_direct
    assign history[0] = 16'sd0;
  end

  // MAC lanes, each registering its own operands
  for (genvar j = 0; j < 4; j++) begin : g_lane
    if (j >= FIRST_MAC) begin : g_mac
      hrg_mac u_mac (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (index_valid),
        .in_first  (index_first),
        .in_sample (lane_sample[j]),
        .in_coef   (lane_operand_coef[j]),
        .acc       (lane_acc[j])
      );
    end else begin : g_deferred
      assign lane_acc[j] = 36'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_last <= 1'b0;
      acc_last <= 1'b0;
    end else begin
      product_last <= data_valid && data_last;
      acc_last <= product_last;
    end
  end

  // Lane sum, rounding and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acc_last;
    end
  end

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (acc_last || in_reset),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum <= 38'sd0;
    end else begin
      lane_sum <= 38'(lane_acc[0]) + 38'(lane_acc[1]) + 38'(lane_acc[2]) + 38'(lane_acc[3]);
    end
  end

  assign rounded = 19'((lane_sum + 38'sd262144) >>> 19);

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_out <= 16'sd0;
    end else if (rounded[18:15] == {4{rounded[18]}}) begin
      fir_out <= rounded[15:0];
    end else begin
      fir_out <= {rounded[18], {15{~rounded[18]}}};
    end
  end

endmodule
