// ============================================================================
// host_tx.sv
// Host packet framer with forwarded clock divider
// ============================================================================

module host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  // Soft-bit stream
  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic        sb_first,
  input  logic        sb_last,
  input  logic [2:0]  sb_station,
  input  logic [7:0]  sb_symbol,
  input  logic [3:0]  sb_nibble,

  // Status sources
  input  logic        ev_frame_drop,
  input  logic        ev_frame_err,
  input  logic        ev_pkt_err,
  input  logic [7:0]  st_lock,
  input  logic [47:0] agc_code,
  input  logic        agc_update,
  // Bits 15:13 of HOST_CTRL are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] host_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */

  // Host pads
  output logic        host_clk,
  output logic [3:0]  host_data,
  output logic        host_frame
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [3:0] TYPE_DATA = 4'h1;
  localparam logic [3:0] TYPE_STATUS = 4'h2;
  localparam logic [2:0] DECISION_PHASE = 3'd5;

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [3:0] nibble);
    logic [15:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      value = (value[15] ^ nibble[i]) ? ({value[14:0], 1'b0} ^ 16'h1021) : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       decide;
  logic       pulse_enable_early;
  logic       pulse_enable;
  logic       host_clk_q;
  logic       launch_clk_q;
  logic       launch_clk;

  assign phase_next = phase + 3'd1;
  assign decide = (phase == DECISION_PHASE);

  // host_clk_q rises with phase 0, launch_clk_q one core cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      host_clk_q <= 1'b0;
      launch_clk_q <= 1'b0;
    end else begin
      phase <= phase_next;
      host_clk_q <= (phase_next <= 3'd3) && pulse_enable;
      launch_clk_q <= (phase_next >= 3'd1) && (phase_next <= 3'd4);
    end
  end

  clk_mux u_launch_mux (
    .clk0    (launch_clk_q),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (launch_clk)
  );

  // --------------------------------------------------------------------------
  // Status counters and interval
  // --------------------------------------------------------------------------

  logic [15:0] drop_count;
  logic [15:0] frame_error_count;
  logic [15:0] packet_error_count;
  logic [47:0] agc_copy;
  logic [20:0] interval_timer;
  logic [20:0] interval_last;
  logic        interval_end;
  logic        status_due;
  logic [7:0]  status_sequence;
  logic        status_start;
  logic [7:0]  station_enable;
  logic        status_enable;
  logic [3:0]  status_rate;

  assign station_enable = host_ctrl[7:0];
  assign status_enable = host_ctrl[8];
  assign status_rate = host_ctrl[12:9];
  assign interval_last = (21'd64 << status_rate) - 21'd1;
  assign interval_end = decide && (interval_timer >= interval_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_due <= 1'b1;
    end else if (interval_end) begin
      status_due <= 1'b1;
    end else if (status_start) begin
      status_due <= 1'b0;
    end
  end

  // Event counters
  logic drop_clk;
  logic frame_error_clk;
  logic packet_error_clk;

  clk_gate u_drop_gate (
    .clk         (clk),
    .enable      (ev_frame_drop || in_reset),
    .test_enable (test_enable),
    .gclk        (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  clk_gate u_frame_error_gate (
    .clk         (clk),
    .enable      (ev_frame_err || in_reset),
    .test_enable (test_enable),
    .gclk        (frame_error_clk)
  );

  always_ff @(posedge frame_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_count <= 16'd0;
    end else begin
      frame_error_count <= frame_error_count + 16'd1;
    end
  end

  clk_gate u_packet_error_gate (
    .clk         (clk),
    .enable      (ev_pkt_err || in_reset),
    .test_enable (test_enable),
    .gclk        (packet_error_clk)
  );

  always_ff @(posedge packet_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error_count <= 16'd0;
    end else begin
      packet_error_count <= packet_error_count + 16'd1;
    end
  end

  // Gain code copy
  logic agc_copy_clk;

  clk_gate u_agc_copy_gate (
    .clk         (clk),
    .enable      (agc_update || in_reset),
    .test_enable (test_enable),
    .gclk        (agc_copy_clk)
  );

  always_ff @(posedge agc_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_copy <= 48'd0;
    end else begin
      agc_copy <= agc_code;
    end
  end

  // Interval timer, one step per period
  logic interval_clk;

  clk_gate u_interval_gate (
    .clk         (clk),
    .enable      (decide || in_reset),
    .test_enable (test_enable),
    .gclk        (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_timer <= 21'd0;
    end else if (interval_end) begin
      interval_timer <= 21'd0;
    end else begin
      interval_timer <= interval_timer + 21'd1;
    end
  end

  // Status packet number
  logic sequence_clk;

  clk_gate u_sequence_gate (
    .clk         (clk),
    .enable      (status_start || in_reset),
    .test_enable (test_enable),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sequence <= 8'd0;
    end else begin
      status_sequence <= status_sequence + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Packet framer, one nibble per period at the decision phase
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    SHIFT,
    STREAM,
    CHECK,
    DISCARD
  } framer_state_t;

  framer_state_t state;
  logic [119:0]  shift;
  logic [4:0]    remaining;
  logic          data_packet;
  logic [15:0]   crc;
  logic [3:0]    nibble_q;
  logic          first_q;
  logic          data_start;
  logic          discard;
  logic          stream_take;
  logic          stall;

  // A discard is no packet, so a due status packet may start in the middle of
  // one. The rest of the disabled station's nibbles drain from IDLE afterwards.
  assign status_start = decide && ((state == IDLE) || (state == DISCARD)) && status_due && status_enable;
  assign data_start = decide && (state == IDLE) && !status_start && sb_valid && sb_first
                      && station_enable[sb_station];
  assign discard = ((state == IDLE) && sb_valid && !data_start && !(sb_first && station_enable[sb_station]))
                   || ((state == DISCARD) && sb_valid);
  assign stream_take = decide && (state == STREAM) && sb_valid;
  assign stall = decide && (state == STREAM) && !sb_valid;
  assign sb_ready = stream_take || discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      data_packet <= 1'b0;
      first_q <= 1'b0;
      pulse_enable_early <= 1'b0;
      pulse_enable <= 1'b0;
    end else begin
      // Stray nibbles and disabled stations drain as they arrive
      if (discard && sb_first && !sb_last && (state == IDLE)) begin
        state <= DISCARD;
      end else if (discard && sb_last && (state == DISCARD)) begin
        state <= IDLE;
      end

      if (decide) begin
        pulse_enable_early <= !stall;
        pulse_enable <= pulse_enable_early;
        first_q <= status_start || data_start;

        if (status_start) begin
          data_packet <= 1'b0;
          state <= SHIFT;
        end else if (data_start) begin
          data_packet <= 1'b1;
          state <= SHIFT;
        end else if (state == SHIFT) begin
          if (remaining == 5'd1 && data_packet) begin
            state <= STREAM;
          end else if (remaining == 5'd1) begin
            state <= CHECK;
          end
        end else if (stream_take) begin
          if (sb_last) begin
            state <= CHECK;
          end
        end else if (state == CHECK) begin
          if (remaining == 5'd1) begin
            state <= IDLE;
          end
        end
      end
    end
  end

  // Framer data registers
  logic shift_load;
  logic crc_load;
  logic remaining_load;
  logic nibble_load;
  logic shift_clk;
  logic crc_clk;
  logic remaining_clk;
  logic nibble_clk;

  assign shift_load = decide && ((state == IDLE) || (state == SHIFT) || status_start);
  assign crc_load = decide && ((state == SHIFT) || (state == CHECK) || status_start || data_start || stream_take);
  assign remaining_load = decide && ((state == SHIFT) || (state == CHECK) || status_start || data_start
                                     || (stream_take && sb_last));
  assign nibble_load = decide && !stall;

  clk_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load || in_reset),
    .test_enable (test_enable),
    .gclk        (shift_clk)
  );

  clk_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load || in_reset),
    .test_enable (test_enable),
    .gclk        (crc_clk)
  );

  clk_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_load || in_reset),
    .test_enable (test_enable),
    .gclk        (remaining_clk)
  );

  clk_gate u_nibble_gate (
    .clk         (clk),
    .enable      (nibble_load || in_reset),
    .test_enable (test_enable),
    .gclk        (nibble_clk)
  );

  // The data header is loaded at every idle decision, so that the shift
  // register does not wait for the stream's start decision. It is read
  // only in SHIFT, which is always entered with a fresh load.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 120'd0;
    end else if (status_start) begin
      shift <= {4'h0, status_sequence, drop_count, frame_error_count, packet_error_count, st_lock,
                agc_copy, 4'h0};
    end else if (state == IDLE) begin
      shift <= {1'b0, sb_station, sb_symbol, 108'd0};
    end else begin
      shift <= {shift[115:0], 4'h0};
    end
  end

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (status_start) begin
      crc <= crc16_step(16'hFFFF, TYPE_STATUS);
    end else if (data_start) begin
      crc <= crc16_step(16'hFFFF, TYPE_DATA);
    end else if (state == SHIFT) begin
      crc <= crc16_step(crc, shift[119:116]);
    end else if (stream_take) begin
      crc <= crc16_step(crc, sb_nibble);
    end else begin
      crc <= {crc[11:0], 4'h0};
    end
  end

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 5'd0;
    end else if (status_start) begin
      remaining <= 5'd29;
    end else if (data_start) begin
      remaining <= 5'd3;
    end else if ((state == SHIFT) && (remaining == 5'd1) && !data_packet) begin
      remaining <= 5'd4;
    end else if ((state == SHIFT) || (state == CHECK)) begin
      remaining <= remaining - 5'd1;
    end else begin
      // last nibble of the stream
      remaining <= 5'd4;
    end
  end

  always_ff @(posedge nibble_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q <= 4'd0;
    end else if (status_start) begin
      nibble_q <= TYPE_STATUS;
    end else if (data_start) begin
      nibble_q <= TYPE_DATA;
    end else if (state == SHIFT) begin
      nibble_q <= shift[119:116];
    end else if (stream_take) begin
      nibble_q <= sb_nibble;
    end else if (state == CHECK) begin
      nibble_q <= crc[15:12];
    end else begin
      nibble_q <= 4'h0;
    end
  end

  // --------------------------------------------------------------------------
  // Boundary registers on the launch clock
  // --------------------------------------------------------------------------

  logic [3:0] host_data_q;
  logic       host_frame_q;

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data_q <= 4'd0;
      host_frame_q <= 1'b0;
    end else begin
      host_data_q <= nibble_q;
      host_frame_q <= first_q;
    end
  end

  assign host_clk = host_clk_q;
  assign host_data = host_data_q;
  assign host_frame = host_frame_q;

endmodule
