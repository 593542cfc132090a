// ============================================================================
// tnr_rx.sv
// Tuner link receiver, frame alignment and packet parser
// ============================================================================

module tnr_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tnr_clk,
  input  logic        tnr_rst_n,
  input  logic        test_enable,

  // Tuner pads
  input  logic [7:0]  tnr_data,
  input  logic        tnr_frame,
  output logic        frame_strobe,

  // Front end and registers
  output logic        link_frame_avail,
  output logic [31:0] link_sample,
  input  logic        link_pop,
  output logic        link_pkt_valid,
  output logic [2:0]  link_pkt_count,
  output logic [39:0] link_pkt_addr,
  output logic [79:0] link_pkt_data,
  output logic        ev_frame_drop,
  output logic        ev_frame_err,
  output logic        ev_pkt_err
);

  localparam logic [7:0] PACKET_TAG = 8'h5A;
  localparam logic [7:0] IDLE_TAG = 8'h00;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [7:0] tnr_data_q;
  logic       tnr_frame_q;

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      tnr_data_q <= 8'd0;
      tnr_frame_q <= 1'b0;
    end else begin
      tnr_data_q <= tnr_data;
      tnr_frame_q <= tnr_frame;
    end
  end

  assign frame_strobe = tnr_frame_q;

  // --------------------------------------------------------------------------
  // Slot counter and alignment
  // --------------------------------------------------------------------------

  logic       aligned;
  logic [5:0] slot;
  logic       byte_valid;
  logic [5:0] byte_slot;
  logic       alignment_lost;
  logic       payload_short;
  logic       packet_active;
  logic       packet_cut;

  assign alignment_lost = !tnr_frame_q && aligned && (slot == 6'd49);
  assign byte_valid = tnr_frame_q || (aligned && (slot != 6'd49));
  assign byte_slot = tnr_frame_q ? 6'd0 : slot + 6'd1;
  assign payload_short = tnr_frame_q && aligned && (slot <= 6'd30);
  assign packet_cut = tnr_frame_q && aligned && packet_active;

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      aligned <= 1'b0;
      slot <= 6'd0;
    end else begin
      if (tnr_frame_q) begin
        aligned <= 1'b1;
      end else if (alignment_lost) begin
        aligned <= 1'b0;
      end
      if (byte_valid) begin
        slot <= byte_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample assembly
  // --------------------------------------------------------------------------

  logic        room;
  logic        frame_keep;
  logic [23:0] assembly;
  logic        payload_byte;
  logic        sample_done;
  logic        payload_done;

  assign payload_byte = byte_valid && (byte_slot <= 6'd31);
  assign sample_done = payload_byte && (byte_slot[1:0] == 2'd3);
  assign payload_done = byte_valid && (byte_slot == 6'd31);

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      frame_keep <= 1'b0;
    end else if (byte_valid && (byte_slot == 6'd0)) begin
      frame_keep <= room;
    end
  end

  always_ff @(posedge tnr_clk) begin
    if (payload_byte && !sample_done) begin
      assembly <= {assembly[15:0], tnr_data_q};
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packet parser
  // --------------------------------------------------------------------------

  logic         packet_byte;
  logic         tag_byte;
  logic         check_byte;
  logic         write_byte;
  logic [7:0]   crc;
  logic         count_good;
  logic         pending_valid;
  logic [2:0]   pending_count;
  logic [119:0] pending_writes;
  logic         packet_store_clk;
  logic         packet_lost;
  logic         packet_bad_tag;
  logic         packet_failed;
  logic         packet_passed;

  assign packet_byte = byte_valid && (byte_slot >= 6'd32);
  assign tag_byte = packet_byte && (byte_slot == 6'd32);
  assign write_byte = packet_byte && packet_active && (byte_slot >= 6'd34) && (byte_slot <= 6'd48);
  assign check_byte = packet_byte && packet_active && (byte_slot == 6'd49);

  assign packet_lost = tag_byte && (tnr_data_q == PACKET_TAG) && pending_valid;
  assign packet_bad_tag = tag_byte && (tnr_data_q != PACKET_TAG) && (tnr_data_q != IDLE_TAG);
  assign packet_passed = check_byte && (crc == tnr_data_q) && count_good;
  assign packet_failed = check_byte && !packet_passed;

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      packet_active <= 1'b0;
      crc <= 8'd0;
      count_good <= 1'b0;
      pending_valid <= 1'b0;
      pending_count <= 3'd0;
    end else begin
      if (tag_byte) begin
        packet_active <= (tnr_data_q == PACKET_TAG);
      end else if (check_byte || packet_cut) begin
        packet_active <= 1'b0;
      end

      if (tag_byte) begin
        crc <= crc8_step(8'd0, tnr_data_q);
      end else if (packet_byte && packet_active) begin
        crc <= crc8_step(crc, tnr_data_q);
      end

      if (packet_byte && packet_active && (byte_slot == 6'd33)) begin
        pending_count <= tnr_data_q[2:0];
        count_good <= (tnr_data_q >= 8'd1) && (tnr_data_q <= 8'd5);
      end

      // A new packet takes the pending register, and the one waiting there is lost
      if (packet_lost || (payload_done && frame_keep)) begin
        pending_valid <= 1'b0;
      end else if (packet_passed) begin
        pending_valid <= 1'b1;
      end
    end
  end

  // Write bytes shift in, write 0 address ends in the top byte
  clk_gate u_packet_gate (
    .clk         (tnr_clk),
    .enable      (write_byte),
    .test_enable (test_enable),
    .gclk        (packet_store_clk)
  );

  always_ff @(posedge packet_store_clk) begin
    pending_writes <= {pending_writes[111:0], tnr_data_q};
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic [39:0] packet_addr;
  logic [79:0] packet_data;

  for (genvar w = 0; w < 5; w++) begin : g_write
    assign packet_addr[8 * w +: 8] = pending_writes[119 - 24 * w -: 8];
    assign packet_data[16 * w +: 16] = pending_writes[111 - 24 * w -: 16];
  end

  cdc_fifo u_fifo (
    .clk                (clk),
    .rst_n              (rst_n),
    .tnr_clk            (tnr_clk),
    .tnr_rst_n          (tnr_rst_n),
    .test_enable        (test_enable),
    .write_enable       (sample_done && frame_keep),
    .write_station      (byte_slot[4:2]),
    .write_sample       ({assembly, tnr_data_q}),
    .publish            (payload_done && frame_keep),
    .publish_packet     (pending_valid),
    .packet_count       (pending_count),
    .packet_addr        (packet_addr),
    .packet_data        (packet_data),
    .room               (room),
    .frame_drop_event   (payload_done && !frame_keep),
    .frame_error_event  (payload_short || alignment_lost),
    .packet_error_event (packet_cut || packet_lost || packet_bad_tag || packet_failed),
    .link_frame_avail   (link_frame_avail),
    .link_sample        (link_sample),
    .link_pop           (link_pop),
    .link_pkt_valid     (link_pkt_valid),
    .link_pkt_count     (link_pkt_count),
    .link_pkt_addr      (link_pkt_addr),
    .link_pkt_data      (link_pkt_data),
    .ev_frame_drop      (ev_frame_drop),
    .ev_frame_err       (ev_frame_err),
    .ev_pkt_err         (ev_pkt_err)
  );

endmodule
