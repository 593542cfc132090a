// ============================================================================
// ofdm_buf.sv
// Symbol framing, ping-pong buffer writer and job queue
// ============================================================================

module ofdm_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         dec_valid,
  input  logic [2:0]   dec_station,
  input  logic [15:0]  dec_i,
  input  logic [15:0]  dec_q,
  input  logic         dec_sym_load,
  input  logic [8:0]   dec_sym_pos,
  /* verilator lint_off UNUSEDSIGNAL */
  // BE_REG[2] to BE_REG[7] and the reserved fields have no effect
  input  logic [127:0] be_reg,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         fft0_men,
  output logic         fft0_wen,
  output logic [8:0]   fft0_addr,
  output logic [63:0]  fft0_din,
  input  logic [63:0]  fft0_dout,
  output logic         fft1_men,
  output logic         fft1_wen,
  output logic [8:0]   fft1_addr,
  output logic [63:0]  fft1_din,
  input  logic [63:0]  fft1_dout,
  output logic         fft2_men,
  output logic         fft2_wen,
  output logic [8:0]   fft2_addr,
  output logic [63:0]  fft2_din,
  input  logic [63:0]  fft2_dout,
  output logic         fft3_men,
  output logic         fft3_wen,
  output logic [8:0]   fft3_addr,
  output logic [63:0]  fft3_din,
  input  logic [63:0]  fft3_dout,

  input  logic         transform_request,
  input  logic         transform_write,
  input  logic [6:0]   transform_address,
  input  logic [63:0]  transform_wdata,
  input  logic         equalizer_request,
  input  logic [6:0]   equalizer_address,
  output logic         buffer_stall,
  output logic [63:0]  buffer_rdata,

  output logic         job_valid,
  output logic [2:0]   job_station,
  output logic [7:0]   job_symbol,
  output logic [3:0]   job_fft_shift,
  output logic [2:0]   job_mu_h,
  output logic [2:0]   job_mu_n,
  output logic [3:0]   job_noise_init,
  output logic         job_init,
  output logic         job_train,
  output logic [3:0]   job_gain,
  input  logic         job_done,

  output logic         be_busy
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int STATIONS = 8;
  localparam logic [8:0] PREFIX = 9'd14;
  localparam logic [8:0] LAST_POSITION = 9'd269;

  // ==========================================================================
  // Input capture
  // ==========================================================================

  logic        in_valid;
  logic [2:0]  in_station;
  logic [31:0] in_sample;
  logic        in_load;
  logic [8:0]  in_position;
  logic [3:0]  in_fft_shift;
  logic [2:0]  in_mu_h;
  logic [2:0]  in_mu_n;
  logic [3:0]  in_noise_init;
  logic [3:0]  in_train_log2;
  logic [3:0]  in_gain;
  logic        in_eq_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dec_valid;
    end
  end

  logic input_clk;

  clk_gate u_input_gate (
    .clk         (clk),
    .enable      (dec_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_station    <= '0;
      in_sample     <= '0;
      in_load       <= 1'b0;
      in_position   <= '0;
      in_fft_shift  <= '0;
      in_mu_h       <= '0;
      in_mu_n       <= '0;
      in_noise_init <= '0;
      in_train_log2 <= '0;
      in_gain       <= '0;
      in_eq_init    <= 1'b0;
    end else begin
      in_station    <= dec_station;
      in_sample     <= {dec_i, dec_q};
      in_load       <= dec_sym_load;
      in_position   <= dec_sym_pos;
      in_fft_shift  <= be_reg[3:0];
      in_mu_h       <= be_reg[6:4];
      in_mu_n       <= be_reg[10:8];
      in_noise_init <= be_reg[15:12];
      in_train_log2 <= be_reg[19:16];
      in_gain       <= be_reg[23:20];
      in_eq_init    <= be_reg[24];
    end
  end

  // ==========================================================================
  // Station state
  // ==========================================================================

  logic [STATIONS-1:0] bank;
  logic [STATIONS-1:0] queued;
  logic [STATIONS-1:0] started;

  // Every station's word is written on its own gated clock. Verilator checks
  // drivers per array, not per word, so its warning is turned off here.
  /* verilator lint_off MULTIDRIVEN */
  logic [8:0]  position [STATIONS];
  logic [7:0]  number   [STATIONS];

  logic [3:0]  saved_fft_shift  [STATIONS];
  logic [2:0]  saved_mu_h       [STATIONS];
  logic [2:0]  saved_mu_n       [STATIONS];
  logic [3:0]  saved_noise_init [STATIONS];
  logic [3:0]  saved_gain       [STATIONS];
  logic [7:0]  saved_symbol     [STATIONS];
  logic [STATIONS-1:0] saved_eq_init;
  logic [STATIONS-1:0] saved_train;
  /* verilator lint_on MULTIDRIVEN */

  // ==========================================================================
  // Framing of the sample in hand
  // ==========================================================================

  logic        preset;
  logic [8:0]  sample_position;
  logic [7:0]  symbol_number;
  logic [7:0]  point;
  logic        in_symbol;
  logic        completes;
  logic        station_busy;
  logic        accept_job;
  logic        training;
  logic [7:0]  training_mask;
  logic [6:0]  write_word;
  logic        write_now;
  logic [1:0]  write_macro;

  assign preset = in_load && (in_position < 9'd270);
  assign sample_position = preset ? in_position : position[in_station];
  assign symbol_number = preset ? 8'd0 : number[in_station];
  assign point = 8'(sample_position - PREFIX);
  assign in_symbol = (sample_position >= PREFIX);
  assign completes = (sample_position == LAST_POSITION);
  assign station_busy = queued[in_station] || (job_valid && (job_station == in_station));
  assign accept_job = in_valid && completes && !station_busy;

  // training symbol when the number is a multiple of 2^TRAIN_LOG2, none above 8
  always_comb begin
    training_mask = 8'hFF;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index >= int'(in_train_log2)) begin
        training_mask[bit_index] = 1'b0;
      end
    end
  end

  assign training = (in_train_log2 <= 4'd8) && ((symbol_number & training_mask) == 8'd0);

  // point 2m and point 2m + 1 share the word bitrev7(m)
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_word[bit_index] = point[7 - bit_index];
    end
  end

  assign write_now = in_valid && in_symbol;
  assign write_macro = {bank[in_station], in_station[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
    end else if (accept_job) begin
      bank[in_station] <= !bank[in_station];
    end
  end

  // Counters and settings of each station
  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic station_clk;
    logic saved_clk;

    clk_gate u_station_gate (
      .clk         (clk),
      .enable      (in_valid && (in_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (station_clk)
    );

    always_ff @(posedge station_clk or negedge rst_n) begin
      if (!rst_n) begin
        position[s] <= '0;
        number[s]   <= '0;
      end else if (completes) begin
        position[s] <= '0;
        number[s]   <= symbol_number + 8'd1;
      end else begin
        position[s] <= sample_position + 9'd1;
        number[s]   <= symbol_number;
      end
    end

    // settings of the completed symbol
    clk_gate u_saved_gate (
      .clk         (clk),
      .enable      (accept_job && (in_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (saved_clk)
    );

    always_ff @(posedge saved_clk or negedge rst_n) begin
      if (!rst_n) begin
        saved_fft_shift[s]  <= '0;
        saved_mu_h[s]       <= '0;
        saved_mu_n[s]       <= '0;
        saved_noise_init[s] <= '0;
        saved_gain[s]       <= '0;
        saved_symbol[s]     <= '0;
        saved_eq_init[s]    <= 1'b0;
        saved_train[s]      <= 1'b0;
      end else begin
        saved_fft_shift[s]  <= in_fft_shift;
        saved_mu_h[s]       <= in_mu_h;
        saved_mu_n[s]       <= in_mu_n;
        saved_noise_init[s] <= in_noise_init;
        saved_gain[s]       <= in_gain;
        saved_symbol[s]     <= symbol_number;
        saved_eq_init[s]    <= in_eq_init;
        saved_train[s]      <= training;
      end
    end
  end

  // An odd point reads its word and writes it back three cycles later with
  // the even point kept. The sample stays in in_sample until then, because
  // the next sample comes 19 cycles later at the earliest.
  logic [2:0] merge_delay;
  logic       merge_now;
  logic       merge_load;
  logic       merge_clk;
  logic [1:0] merge_macro;
  logic [8:0] merge_address;

  assign merge_now = merge_delay[2];
  assign merge_load = write_now && point[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_delay <= '0;
    end else begin
      merge_delay <= {merge_delay[1:0], merge_load};
    end
  end

  clk_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load || in_reset),
    .test_enable (test_enable),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_macro   <= '0;
      merge_address <= '0;
    end else begin
      merge_macro   <= write_macro;
      merge_address <= {in_station[1:0], write_word};
    end
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================

  logic [STATIONS-1:0] queued_next;
  logic                job_valid_next;
  logic                busy;
  logic [2:0]          next_station;
  logic                dispatch;

  // lowest station number first
  always_comb begin
    next_station = 3'd0;
    for (int s = STATIONS - 1; s >= 0; s--) begin
      if (queued[s]) begin
        next_station = 3'(s);
      end
    end
  end

  assign dispatch = !job_valid && (queued != '0);

  always_comb begin
    queued_next = queued;
    if (dispatch) begin
      queued_next[next_station] = 1'b0;
    end
    if (accept_job) begin
      queued_next[in_station] = 1'b1;
    end
  end

  assign job_valid_next = dispatch || (job_valid && !job_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued    <= '0;
      job_valid <= 1'b0;
      started   <= '0;
      busy      <= 1'b0;
    end else begin
      queued    <= queued_next;
      job_valid <= job_valid_next;
      busy      <= job_valid_next || (queued_next != '0);
      if (job_valid && job_done) begin
        started[job_station] <= 1'b1;
      end
    end
  end

  // settings of the job, fixed from its dispatch to its end, and the bank
  // that the writer left
  logic job_bank;
  logic job_clk;

  clk_gate u_job_gate (
    .clk         (clk),
    .enable      (dispatch || in_reset),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_station    <= '0;
      job_symbol     <= '0;
      job_fft_shift  <= '0;
      job_mu_h       <= '0;
      job_mu_n       <= '0;
      job_noise_init <= '0;
      job_gain       <= '0;
      job_train      <= 1'b0;
      job_init       <= 1'b0;
      job_bank       <= 1'b0;
    end else begin
      job_station    <= next_station;
      job_bank       <= !bank[next_station];
      job_symbol     <= saved_symbol[next_station];
      job_fft_shift  <= saved_fft_shift[next_station];
      job_mu_h       <= saved_mu_h[next_station];
      job_mu_n       <= saved_mu_n[next_station];
      job_noise_init <= saved_noise_init[next_station];
      job_gain       <= saved_gain[next_station];
      job_train      <= saved_train[next_station];
      job_init       <= saved_eq_init[next_station] || !started[next_station];
    end
  end

  // The gated units are clocked through reset as well, so that they leave
  // reset on a clock edge however the reset began.
  assign be_busy = busy || !rst_n;

  // ==========================================================================
  // FFT macro ports
  // ==========================================================================

  logic [1:0]  job_macro;
  logic        engine_request;
  logic [3:0]  port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] port_data;

  assign job_macro = {job_bank, job_station[2]};
  assign engine_request = transform_request || equalizer_request;

  // The writer's cycles hold the engine whatever macro they use, so that one
  // address and data register serves all four macros.
  assign buffer_stall = in_valid || merge_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= 1'b0;
    end else if (merge_now) begin
      port_enable <= '0;
      port_enable[merge_macro] <= 1'b1;
      port_write <= 1'b1;
    end else if (in_valid) begin
      port_enable <= '0;
      if (write_now) begin
        port_enable[write_macro] <= 1'b1;
        port_write <= !point[0];
      end
    end else if (engine_request) begin
      port_enable <= '0;
      port_enable[job_macro] <= 1'b1;
      port_write <= transform_request && transform_write;
    end else begin
      port_enable <= '0;
    end
  end

  // Port address and data
  // The equalizer's reads leave the data register as it is, so address and
  // data take separate gates.
  logic address_load;
  logic data_load;
  logic address_clk;
  logic data_clk;

  assign address_load = merge_now || write_now || (!in_valid && engine_request);
  assign data_load = merge_now || write_now || (!in_valid && transform_request);

  clk_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load || in_reset),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load || in_reset),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= '0;
    end else if (merge_now) begin
      port_address <= merge_address;
    end else if (in_valid) begin
      port_address <= {in_station[1:0], write_word};
    end else if (transform_request) begin
      port_address <= {job_station[1:0], transform_address};
    end else begin
      port_address <= {job_station[1:0], equalizer_address};
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (merge_now) begin
      port_data <= {in_sample, buffer_rdata[31:0]};
    end else if (in_valid) begin
      port_data <= {32'd0, in_sample};
    end else begin
      port_data <= transform_wdata;
    end
  end

  assign fft0_men  = port_enable[0];
  assign fft1_men  = port_enable[1];
  assign fft2_men  = port_enable[2];
  assign fft3_men  = port_enable[3];
  assign fft0_wen  = port_write;
  assign fft1_wen  = port_write;
  assign fft2_wen  = port_write;
  assign fft3_wen  = port_write;
  assign fft0_addr = port_address;
  assign fft1_addr = port_address;
  assign fft2_addr = port_address;
  assign fft3_addr = port_address;
  assign fft0_din  = port_data;
  assign fft1_din  = port_data;
  assign fft2_din  = port_data;
  assign fft3_din  = port_data;

  // read data of the running job's macro, or of the writer's merge
  logic [1:0] read_macro;

  assign read_macro = merge_now ? merge_macro : job_macro;

  always_comb begin
    case (read_macro)
      2'd0: buffer_rdata = fft0_dout;
      2'd1: buffer_rdata = fft1_dout;
      2'd2: buffer_rdata = fft2_dout;
      default: buffer_rdata = fft3_dout;
    endcase
  end

endmodule
