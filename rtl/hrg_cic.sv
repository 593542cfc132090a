// ============================================================================
// hrg_cic.sv
// Per-station 16:1 CIC decimator and output scaling
// ============================================================================

module hrg_cic
  import crx_pkg::*;
#(
  parameter int ENV_TAPS = 65
) (
  input  logic               clk,
  input  logic               rst_n,

  // Job of age 4 at its R3 result
  input  logic               start,
  input  logic [2:0]         start_station,
  input  logic [6:0]         start_count,
  input  logic               start_wrapped,
  input  logic               start_enable,
  input  logic signed [18:0] cordic_x,
  input  logic signed [18:0] cordic_y,

  input  logic [71:0]        sym_pos,
  input  logic [7:0]         sym_load,

  output logic               dec_valid,
  output logic [2:0]         dec_station,
  output logic [15:0]        dec_i,
  output logic [15:0]        dec_q,
  output logic               dec_sym_load,
  output logic [8:0]         dec_sym_pos
);

  localparam int DELAY = (ENV_TAPS - 1) / 2;

  // Ring of per-station state, entry 0 belongs to the next job
  logic [29:0] int1_i [0:7];
  logic [29:0] int2_i [0:7];
  logic [29:0] int3_i [0:7];
  logic [29:0] int1_q [0:7];
  logic [29:0] int2_q [0:7];
  logic [29:0] int3_q [0:7];
  logic [21:0] comb1_i [0:7];
  logic [21:0] comb2_i [0:7];
  logic [21:0] comb3_i [0:7];
  logic [21:0] comb1_q [0:7];
  logic [21:0] comb2_q [0:7];
  logic [21:0] comb3_q [0:7];

  logic               in_run;
  logic               in_clear;
  logic               in_output;
  logic [2:0]         in_station;
  logic signed [17:0] in_i;
  logic signed [17:0] in_q;
  logic [3:0]         old_phase;

  logic               int_valid;
  logic               int_run;
  logic               int_clear;
  logic               int_output;
  logic [2:0]         int_station;
  logic [29:0]        new1_i;
  logic [29:0]        new2_i;
  logic [29:0]        new3_i;
  logic [29:0]        new1_q;
  logic [29:0]        new2_q;
  logic [29:0]        new3_q;

  logic [21:0]        top_i;
  logic [21:0]        top_q;
  logic [21:0]        diff1_i;
  logic [21:0]        diff2_i;
  logic [21:0]        diff3_i;
  logic [21:0]        diff1_q;
  logic [21:0]        diff2_q;
  logic [21:0]        diff3_q;

  logic               comb_valid;
  logic               scale_i;
  logic               scale_q;
  logic               scale_done;
  logic [2:0]         out_station;
  logic signed [21:0] result_i;
  logic signed [21:0] result_q;
  logic signed [21:0] scale_in;
  logic signed [28:0] part_high;
  logic signed [29:0] part_low;
  logic signed [36:0] scaled;
  logic signed [17:0] scaled_top;
  logic [15:0]        scaled_sat;
  logic [15:0]        hold_i;
  logic [7:0]         sym_pending;

  function automatic logic signed [17:0] clamp18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Input: R3 result and the job's role
  assign old_phase = start_count[3:0] - 4'(DELAY % 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_valid <= 1'b0;
      in_run <= 1'b0;
      in_clear <= 1'b0;
      in_output <= 1'b0;
      in_station <= 3'd0;
      in_i <= 18'sd0;
      in_q <= 18'sd0;
    end else begin
      int_valid <= start;
      if (start) begin
        in_run <= start_enable && (start_wrapped || start_count >= 7'(DELAY));
        in_clear <= !start_enable;
        in_output <= start_enable && (start_wrapped || start_count >= 7'(DELAY)) && old_phase == 4'd15;
        in_station <= start_station;
        in_i <= clamp18(cordic_x);
        in_q <= clamp18(cordic_y);
      end
    end
  end

  // Integrators, each on the value just computed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_run <= 1'b0;
      int_clear <= 1'b0;
      int_output <= 1'b0;
      int_station <= 3'd0;
      new1_i <= 30'd0;
      new2_i <= 30'd0;
      new3_i <= 30'd0;
      new1_q <= 30'd0;
      new2_q <= 30'd0;
      new3_q <= 30'd0;
    end else if (int_valid) begin
      int_run <= in_run;
      int_clear <= in_clear;
      int_output <= in_output;
      int_station <= in_station;
      new1_i <= int1_i[0] + 30'(in_i);
      new2_i <= int2_i[0] + int1_i[0] + 30'(in_i);
      new3_i <= int3_i[0] + int2_i[0] + int1_i[0] + 30'(in_i);
      new1_q <= int1_q[0] + 30'(in_q);
      new2_q <= int2_q[0] + int1_q[0] + 30'(in_q);
      new3_q <= int3_q[0] + int2_q[0] + int1_q[0] + 30'(in_q);
    end
  end

  // Combs on the top 22 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= int_valid;
    end
  end

  assign top_i = new3_i[29:8];
  assign top_q = new3_q[29:8];
  assign diff1_i = top_i - comb1_i[0];
  assign diff2_i = top_i - comb1_i[0] - comb2_i[0];
  assign diff3_i = top_i - comb1_i[0] - comb2_i[0] - comb3_i[0];
  assign diff1_q = top_q - comb1_q[0];
  assign diff2_q = top_q - comb1_q[0] - comb2_q[0];
  assign diff3_q = top_q - comb1_q[0] - comb2_q[0] - comb3_q[0];

  // State ring advances once per job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        int1_i[e] <= 30'd0;
        int2_i[e] <= 30'd0;
        int3_i[e] <= 30'd0;
        int1_q[e] <= 30'd0;
        int2_q[e] <= 30'd0;
        int3_q[e] <= 30'd0;
        comb1_i[e] <= 22'd0;
        comb2_i[e] <= 22'd0;
        comb3_i[e] <= 22'd0;
        comb1_q[e] <= 22'd0;
        comb2_q[e] <= 22'd0;
        comb3_q[e] <= 22'd0;
      end
    end else if (comb_valid) begin
      for (int e = 0; e < 7; e++) begin
        int1_i[e] <= int1_i[e+1];
        int2_i[e] <= int2_i[e+1];
        int3_i[e] <= int3_i[e+1];
        int1_q[e] <= int1_q[e+1];
        int2_q[e] <= int2_q[e+1];
        int3_q[e] <= int3_q[e+1];
        comb1_i[e] <= comb1_i[e+1];
        comb2_i[e] <= comb2_i[e+1];
        comb3_i[e] <= comb3_i[e+1];
        comb1_q[e] <= comb1_q[e+1];
        comb2_q[e] <= comb2_q[e+1];
        comb3_q[e] <= comb3_q[e+1];
      end
      if (int_clear) begin
        int1_i[7] <= 30'd0;
        int2_i[7] <= 30'd0;
        int3_i[7] <= 30'd0;
        int1_q[7] <= 30'd0;
        int2_q[7] <= 30'd0;
        int3_q[7] <= 30'd0;
        comb1_i[7] <= 22'd0;
        comb2_i[7] <= 22'd0;
        comb3_i[7] <= 22'd0;
        comb1_q[7] <= 22'd0;
        comb2_q[7] <= 22'd0;
        comb3_q[7] <= 22'd0;
      end else if (int_run) begin
        int1_i[7] <= new1_i;
        int2_i[7] <= new2_i;
        int3_i[7] <= new3_i;
        int1_q[7] <= new1_q;
        int2_q[7] <= new2_q;
        int3_q[7] <= new3_q;
        comb1_i[7] <= int_output ? top_i : comb1_i[0];
        comb2_i[7] <= int_output ? diff1_i : comb2_i[0];
        comb3_i[7] <= int_output ? diff2_i : comb3_i[0];
        comb1_q[7] <= int_output ? top_q : comb1_q[0];
        comb2_q[7] <= int_output ? diff1_q : comb2_q[0];
        comb3_q[7] <= int_output ? diff2_q : comb3_q[0];
      end else begin
        int1_i[7] <= int1_i[0];
        int2_i[7] <= int2_i[0];
        int3_i[7] <= int3_i[0];
        int1_q[7] <= int1_q[0];
        int2_q[7] <= int2_q[0];
        int3_q[7] <= int3_q[0];
        comb1_i[7] <= comb1_i[0];
        comb2_i[7] <= comb2_i[0];
        comb3_i[7] <= comb3_i[0];
        comb1_q[7] <= comb1_q[0];
        comb2_q[7] <= comb2_q[0];
        comb3_q[7] <= comb3_q[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= 22'sd0;
      result_q <= 22'sd0;
      out_station <= 3'd0;
    end else if (comb_valid && int_output) begin
      result_i <= diff3_i;
      result_q <= diff3_q;
      out_station <= int_station;
    end
  end

  // R3 gain correction, 19,898 = 77 * 256 + 186, I then Q through one multiplier
  assign scale_in = scale_i ? result_i : result_q;

  always_ff @(posedge clk) begin
    part_high <= 29'(scale_in * 29'sd77);
    part_low <= 30'(scale_in * 30'sd186) + 30'sd262144;
  end

  assign scaled = (37'(part_high) <<< 8) + 37'(part_low);
  assign scaled_top = 18'(scaled >>> 19);

  always_comb begin
    if (scaled_top > 18'sd32767) begin
      scaled_sat = 16'h7FFF;
    end else if (scaled_top < -18'sd32768) begin
      scaled_sat = 16'h8000;
    end else begin
      scaled_sat = scaled_top[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_i <= 1'b0;
      scale_q <= 1'b0;
      scale_done <= 1'b0;
      hold_i <= 16'd0;
    end else begin
      scale_i <= comb_valid && int_output;
      scale_q <= scale_i;
      scale_done <= scale_q;
      if (scale_q) begin
        hold_i <= scaled_sat;
      end
    end
  end

  // Decimated output with a pending SYM_POS preset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_station <= 3'd0;
      dec_i <= 16'd0;
      dec_q <= 16'd0;
      dec_sym_load <= 1'b0;
      dec_sym_pos <= 9'd0;
      sym_pending <= 8'd0;
    end else begin
      dec_valid <= scale_done;
      if (scale_done) begin
        dec_station <= out_station;
        dec_i <= hold_i;
        dec_q <= scaled_sat;
        dec_sym_load <= sym_pending[out_station] | sym_load[out_station];
        dec_sym_pos <= sym_pos[9*out_station +: 9];
      end
      for (int s = 0; s < 8; s++) begin
        if (scale_done && out_station == 3'(s)) begin
          sym_pending[s] <= 1'b0;
        end else if (sym_load[s]) begin
          sym_pending[s] <= 1'b1;
        end
      end
    end
  end

endmodule
