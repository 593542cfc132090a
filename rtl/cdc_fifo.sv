// ============================================================================
// cdc_fifo.sv
// Link FIFO from tuner clock to core clock
// ============================================================================

module cdc_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tnr_clk,
  input  logic        tnr_rst_n,
  input  logic        test_enable,

  // Tuner side
  input  logic        write_enable,
  input  logic [2:0]  write_station,
  input  logic [31:0] write_sample,
  input  logic        publish,
  input  logic        publish_packet,
  input  logic [2:0]  packet_count,
  input  logic [39:0] packet_addr,
  input  logic [79:0] packet_data,
  output logic        room,
  input  logic        frame_drop_event,
  input  logic        frame_error_event,
  input  logic        packet_error_event,

  // Core side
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

  // --------------------------------------------------------------------------
  // Storage, written on tnr_clk
  // --------------------------------------------------------------------------

  logic [31:0] entry [32];
  logic [31:0] entry_clk;
  logic [3:0]  slot_clk;
  logic [3:0]  slot_valid;
  logic [2:0]  slot_count [4];
  logic [39:0] slot_addr [4];
  logic [79:0] slot_data [4];

  logic [2:0]  write_count;
  logic [1:0]  write_group;

  assign write_group = write_count[1:0];

  // Entries
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic entry_write;

    assign entry_write = write_enable && ({write_group, write_station} == 5'(e));

    clk_gate u_gate (
      .clk         (tnr_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gclk        (entry_clk[e])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= write_sample;
    end

    assign entry[e] = value;
  end

  // Packet slots, one per frame group
  for (genvar g = 0; g < 4; g++) begin : g_slot
    logic slot_write;

    assign slot_write = publish && (write_group == 2'(g));

    clk_gate u_gate (
      .clk         (tnr_clk),
      .enable      (slot_write),
      .test_enable (test_enable),
      .gclk        (slot_clk[g])
    );

    logic        valid;
    logic [2:0]  count;
    logic [39:0] addr;
    logic [79:0] data;

    always_ff @(posedge slot_clk[g] or negedge tnr_rst_n) begin
      if (!tnr_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= publish_packet;
      end
    end

    always_ff @(posedge slot_clk[g]) begin
      count <= packet_count;
      addr <= packet_addr;
      data <= packet_data;
    end

    assign slot_valid[g] = valid;
    assign slot_count[g] = count;
    assign slot_addr[g] = addr;
    assign slot_data[g] = data;
  end

  // --------------------------------------------------------------------------
  // Write pointer, whole frames
  // --------------------------------------------------------------------------

  logic [2:0] write_gray;
  logic [5:0] read_gray;
  logic [5:0] read_gray_tnr;
  logic [5:0] read_pointer_tnr;
  logic [5:0] write_used;

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else begin
      if (publish) begin
        write_count <= write_count + 3'd1;
      end
      // Published one cycle after the count, a tuner cycle after the last entry write
      write_gray <= write_count ^ (write_count >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (6)
  ) u_read_sync (
    .clk   (tnr_clk),
    .rst_n (tnr_rst_n),
    .d     (read_gray),
    .q     (read_gray_tnr)
  );

  for (genvar i = 0; i < 6; i++) begin : g_read_binary
    assign read_pointer_tnr[i] = ^read_gray_tnr[5:i];
  end

  assign write_used = {write_count, 3'b000} - read_pointer_tnr;
  assign room = (write_used <= 6'd24);

  // --------------------------------------------------------------------------
  // Read pointer, single samples
  // --------------------------------------------------------------------------

  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [2:0] write_gray_core;
  logic [2:0] write_count_core;
  logic [5:0] read_used;
  logic       pop_accept;

  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_count_core[2] = write_gray_core[2];
  assign write_count_core[1] = write_gray_core[2] ^ write_gray_core[1];
  assign write_count_core[0] = write_gray_core[2] ^ write_gray_core[1] ^ write_gray_core[0];

  assign read_used = {write_count_core, 3'b000} - read_pointer;
  assign pop_accept = link_pop && (read_used != 6'd0);
  assign read_pointer_next = read_pointer + 6'(pop_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Outputs at the read pointer
  assign link_frame_avail = (read_used[5:3] != 3'd0);
  assign link_sample = entry[read_pointer[4:0]];
  assign link_pkt_valid = (read_pointer[2:0] == 3'd0) && (read_used != 6'd0) && slot_valid[read_pointer[4:3]];
  assign link_pkt_count = slot_count[read_pointer[4:3]];
  assign link_pkt_addr = slot_addr[read_pointer[4:3]];
  assign link_pkt_data = slot_data[read_pointer[4:3]];

  // --------------------------------------------------------------------------
  // Event pulses, toggles across the boundary
  // --------------------------------------------------------------------------

  logic [2:0] event_toggle;
  logic [2:0] event_toggle_core;
  logic [2:0] event_toggle_seen;

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      event_toggle <= 3'd0;
    end else begin
      event_toggle <= event_toggle ^ {packet_error_event, frame_error_event, frame_drop_event};
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_toggle),
    .q     (event_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_toggle_seen <= 3'd0;
      ev_frame_drop <= 1'b0;
      ev_frame_err <= 1'b0;
      ev_pkt_err <= 1'b0;
    end else begin
      event_toggle_seen <= event_toggle_core;
      ev_frame_drop <= event_toggle_core[0] ^ event_toggle_seen[0];
      ev_frame_err <= event_toggle_core[1] ^ event_toggle_seen[1];
      ev_pkt_err <= event_toggle_core[2] ^ event_toggle_seen[2];
    end
  end

endmodule
