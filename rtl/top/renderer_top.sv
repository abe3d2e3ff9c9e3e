// Top level of the reference renderer: pins, clocks, crossings and units.
module renderer_top (
  input  logic        clk50_i,
  input  logic        reset_n_i,

  input  logic        rgmii_rxc_i,
  input  logic [3:0]  rgmii_rxd_i,
  input  logic        rgmii_rx_ctl_i,
  output logic        rgmii_txc_o,
  output logic [3:0]  rgmii_txd_o,
  output logic        rgmii_tx_ctl_o,
  output logic        mdc_o,
  inout  wire         mdio_io,
  output logic        phy_reset_n_o,
  input  logic        phy_int_n_i,

  output logic        sdram_clk_o,
  output logic        sdram_cke_o,
  output logic        sdram_cs_n_o,
  output logic        sdram_ras_n_o,
  output logic        sdram_cas_n_o,
  output logic        sdram_we_n_o,
  output logic [1:0]  sdram_ba_o,
  output logic [12:0] sdram_a_o,
  output logic [3:0]  sdram_dqm_o,
  inout  wire  [31:0] sdram_dq_io,

  output logic        lvds_clk_o,
  output logic [7:0]  lvds_data_o,

  input  logic        stripe_sync_i,
  output logic        stage_ready_o,
  output logic        dense_band_o,
  output logic        fault_o,
  output logic [3:0]  led_o
);

  // CLOCKS AND RESETS
  logic ctrl_clk, rx_clk, tx_clk, render_clk, sdram_clk, sdram_pad_clk, eclk, pixel_clk;
  logic ctrl_rst, rx_rst, tx_rst, render_rst, sdram_rst, pixel_rst, serializer_rst;
  logic render_flush, pixel_flush, flush_request_toggle;
  logic [2:0] sdram_flush;                  // stripe_reader, slot_manager, stripe FIFO
  logic [2:0] pll_locked;
  logic       rx_clock_running, link_up_ctrl, inband_link;
  logic [3:0] reset_event;

  assign rx_clk = rgmii_rxc_i;

  clock_reset clocks (
    .clk50(clk50_i), .reset_n(reset_n_i), .rx_clk(rx_clk),
    .link_up(inband_link), .phy_int_n(phy_int_n_i),
    .ctrl_clk(ctrl_clk), .tx_clk(tx_clk), .render_clk(render_clk), .sdram_clk(sdram_clk),
    .sdram_pad_clk(sdram_pad_clk), .eclk(eclk), .pixel_clk(pixel_clk), .serializer_rst(serializer_rst),
    .ctrl_rst(ctrl_rst), .rx_rst(rx_rst), .tx_rst(tx_rst), .render_rst(render_rst),
    .sdram_rst(sdram_rst), .pixel_rst(pixel_rst),
    .flush_request_toggle(flush_request_toggle),
    .render_flush(render_flush), .pixel_flush(pixel_flush), .sdram_flush(sdram_flush),
    .pll_locked(pll_locked), .rx_clock_running(rx_clock_running), .link_up_ctrl(link_up_ctrl),
    .reset_event(reset_event)
  );

  // Counters and registers that only a board reset clears.
  logic render_count_rst, pixel_count_rst;

  reset_sync render_count_reset (.clk(render_clk), .rst_async(ctrl_rst), .rst(render_count_rst));
  reset_sync pixel_count_reset  (.clk(pixel_clk),  .rst_async(ctrl_rst), .rst(pixel_count_rst));

  // The lanes take their reset synchronously, so theirs comes from a flop
  // that is set at once and cleared one clock after the FIFOs' reset ends.
  logic render_unit_rst, render_fifo_rst;

  assign render_fifo_rst = render_rst | render_flush;

  always_ff @(posedge render_clk or posedge render_fifo_rst) begin
    if (render_fifo_rst)
      render_unit_rst <= 1'b1;
    else
      render_unit_rst <= 1'b0;
  end

  // RGMII RECEIVE
  logic [7:0]   rx_data;
  logic         rx_valid, rx_error;
  logic         download_write, download_full, request_write, request_full;
  logic [35:0]  download_entry, request_entry_rx;
  logic [143:0] rx_status;
  logic         address_load;
  logic [47:0]  address_at_rx;

  rgmii_rx rgmii_receive (
    .clk(rx_clk), .rst(rx_rst),
    .rgmii_rxd(rgmii_rxd_i), .rgmii_rx_ctl(rgmii_rx_ctl_i),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error), .inband_link(inband_link)
  );

  mac_rx receive (
    .clk(rx_clk), .rst(rx_rst),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error), .link_up(inband_link),
    .address_load(address_load), .address_value(address_at_rx),
    .download_write(download_write), .download_entry(download_entry), .download_full(download_full),
    .request_write(request_write), .request_entry(request_entry_rx), .request_full(request_full),
    .status(rx_status)
  );

  // DOWNLOAD FIFO, RX TO SDRAM
  logic [35:0] download_head;
  logic        download_empty, download_read;
  logic [9:0]  unused_download_free, unused_download_used;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) download_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(download_write), .wr_data(download_entry),
    .wr_full(download_full), .wr_free(unused_download_free),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_en(download_read), .rd_data(download_head),
    .rd_empty(download_empty), .rd_used(unused_download_used)
  );

  // REGISTER REQUESTS, RX TO CTRL
  logic [35:0] request_entry;
  logic        request_empty, request_read;
  logic [9:0]  unused_request_free, unused_request_used;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) request_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(request_write), .wr_data(request_entry_rx),
    .wr_full(request_full), .wr_free(unused_request_free),
    .rd_clk(ctrl_clk), .rd_rst(ctrl_rst), .rd_en(request_read), .rd_data(request_entry),
    .rd_empty(request_empty), .rd_used(unused_request_used)
  );

  // REPLIES, CTRL TO TX
  logic [35:0] reply_entry, reply_head;
  logic        reply_write, reply_full, reply_empty, reply_read;
  logic [9:0]  unused_reply_free, unused_reply_used;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) reply_fifo (
    .wr_clk(ctrl_clk), .wr_rst(ctrl_rst), .wr_en(reply_write), .wr_data(reply_entry),
    .wr_full(reply_full), .wr_free(unused_reply_free),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(reply_read), .rd_data(reply_head),
    .rd_empty(reply_empty), .rd_used(unused_reply_used)
  );

  // RGMII TRANSMIT
  logic [7:0] tx_data;
  logic       tx_valid, tx_error;

  mac_tx transmit (
    .clk(tx_clk), .rst(tx_rst),
    .reply_entry(reply_head), .reply_empty(reply_empty), .reply_read(reply_read),
    .tx_data(tx_data), .tx_valid(tx_valid), .tx_error(tx_error)
  );

  rgmii_tx rgmii_transmit (
    .clk(tx_clk), .rst(tx_rst),
    .tx_data(tx_data), .tx_valid(tx_valid), .tx_error(tx_error),
    .rgmii_txc(rgmii_txc_o), .rgmii_txd(rgmii_txd_o), .rgmii_tx_ctl(rgmii_tx_ctl_o)
  );

  // REGISTER BRIDGE
  logic [48:0]  port_request;
  logic         render_valid, render_ready, pixel_valid, pixel_ready, sdram_valid, sdram_ready;
  logic [31:0]  render_response, pixel_response, sdram_response;
  logic         address_valid, address_ready;
  logic [47:0]  address_value;
  logic         snapshot_request;
  logic [3:0]   snapshot_busy, snapshot_done;
  logic [293:0] sdram_status_ctrl, sdram_status;
  logic [143:0] rx_status_ctrl;
  logic [31:0]  render_status_ctrl, render_status;
  logic [33:0]  pixel_status_ctrl, pixel_status;
  logic         event_valid, event_ready;
  logic [76:0]  event_data;
  logic [7:0]   fault_event;
  logic         dense_event;
  logic [15:0]  dense_band_ctrl;
  logic         render_enable, phy_reset, fault_any;
  logic         mdio_out, mdio_oe;

  reg_bridge bridge (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .request_entry(request_entry), .request_empty(request_empty), .request_read(request_read),
    .reply_write(reply_write), .reply_entry(reply_entry), .reply_full(reply_full),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
    .port_request(port_request),
    .render_valid(render_valid), .render_ready(render_ready), .render_response(render_response),
    .pixel_valid(pixel_valid), .pixel_ready(pixel_ready), .pixel_response(pixel_response),
    .sdram_valid(sdram_valid), .sdram_ready(sdram_ready), .sdram_response(sdram_response),
    .address_valid(address_valid), .address_value(address_value), .address_ready(address_ready),
    .snapshot_request(snapshot_request), .snapshot_busy(snapshot_busy), .snapshot_done(snapshot_done),
    .rx_status(rx_status_ctrl), .sdram_status(sdram_status_ctrl),
    .render_status(render_status_ctrl), .pixel_status(pixel_status_ctrl),
    .pll_locked(pll_locked), .link_up(link_up_ctrl), .fault_event(fault_event),
    .dense_event(dense_event), .dense_band(dense_band_ctrl),
    .render_enable(render_enable), .phy_reset(phy_reset), .fault_any(fault_any),
    .mdc(mdc_o), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_io)
  );

  assign mdio_io       = mdio_oe ? mdio_out : 1'bz;
  assign phy_reset_n_o = ~phy_reset;
  assign fault_o       = fault_any;

  // OWN ADDRESS, CTRL TO RX
  logic unused_address_response, unused_address_busy;

  cdc_handshake #(.WIDTH(48), .RESPONSE_WIDTH(1)) address_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(address_valid), .src_data(address_value), .src_ready(address_ready),
    .src_response(unused_address_response), .src_busy(unused_address_busy),
    .dst_clk(rx_clk), .dst_rst(rx_rst),
    .dst_valid(address_load), .dst_data(address_at_rx), .dst_response(1'b0)
  );

  // STATUS SNAPSHOTS
  cdc_snapshot #(.WIDTH(144)) rx_snapshot (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_request(snapshot_request),
    .src_busy(snapshot_busy[0]), .src_done(snapshot_done[0]), .src_status(rx_status_ctrl),
    .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_status(rx_status)
  );

  cdc_snapshot #(.WIDTH(294)) sdram_snapshot (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_request(snapshot_request),
    .src_busy(snapshot_busy[1]), .src_done(snapshot_done[1]), .src_status(sdram_status_ctrl),
    .dst_clk(sdram_clk), .dst_rst(sdram_rst), .dst_status(sdram_status)
  );

  cdc_snapshot #(.WIDTH(32)) render_snapshot (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_request(snapshot_request),
    .src_busy(snapshot_busy[2]), .src_done(snapshot_done[2]), .src_status(render_status_ctrl),
    .dst_clk(render_clk), .dst_rst(render_rst), .dst_status(render_status)
  );

  cdc_snapshot #(.WIDTH(34)) pixel_snapshot (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_request(snapshot_request),
    .src_busy(snapshot_busy[3]), .src_done(snapshot_done[3]), .src_status(pixel_status_ctrl),
    .dst_clk(pixel_clk), .dst_rst(pixel_rst), .dst_status(pixel_status)
  );

  // RENDER PORT, CTRL TO RENDER
  // Table accesses go to all eight lanes through one more register, and
  // lane 0 answers reads through one register, so the response is taken
  // four render clocks after the request.
  logic        render_port_valid;
  logic [48:0] render_port_word;
  logic [31:0] render_read_data;
  logic        unused_render_busy;

  cdc_handshake #(.WIDTH(49), .RESPONSE_WIDTH(32), .RESPONSE_DELAY(4)) render_port (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(render_valid), .src_data(port_request), .src_ready(render_ready),
    .src_response(render_response), .src_busy(unused_render_busy),
    .dst_clk(render_clk), .dst_rst(render_rst),
    .dst_valid(render_port_valid), .dst_data(render_port_word), .dst_response(render_read_data)
  );

  logic        cfg_valid;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [7:0][31:0] lane_cfg_rdata;

  always_ff @(posedge render_clk or posedge render_rst) begin
    if (render_rst)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= render_port_valid & render_port_word[48];
  end

  always_ff @(posedge render_clk) begin
    cfg_addr         <= render_port_word[47:32];
    cfg_data         <= render_port_word[31:0];
    render_read_data <= lane_cfg_rdata[0];
  end

  // PIXEL PORT, CTRL TO PIXEL
  localparam logic [15:0] LATENCY_ADDRESS = 16'h0006;

  logic        pixel_port_valid;
  logic [48:0] pixel_port_word;
  logic [23:0] latency;
  logic        unused_pixel_busy;

  cdc_handshake #(.WIDTH(49), .RESPONSE_WIDTH(32), .RESPONSE_DELAY(1)) pixel_port (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(pixel_valid), .src_data(port_request), .src_ready(pixel_ready),
    .src_response(pixel_response), .src_busy(unused_pixel_busy),
    .dst_clk(pixel_clk), .dst_rst(pixel_rst),
    .dst_valid(pixel_port_valid), .dst_data(pixel_port_word), .dst_response({8'd0, latency})
  );

  always_ff @(posedge pixel_clk or posedge pixel_count_rst) begin
    if (pixel_count_rst)
      latency <= 24'h001000;
    else if (pixel_port_valid && pixel_port_word[48] && pixel_port_word[47:32] == LATENCY_ADDRESS)
      latency <= pixel_port_word[23:0];
  end

  // SDRAM PORT, CTRL TO SDRAM
  logic        sdram_port_valid;
  logic [48:0] sdram_port_word;
  logic [31:0] sdram_read_data;
  logic        unused_sdram_busy;

  cdc_handshake #(.WIDTH(49), .RESPONSE_WIDTH(32), .RESPONSE_DELAY(1)) sdram_port (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(sdram_valid), .src_data(port_request), .src_ready(sdram_ready),
    .src_response(sdram_response), .src_busy(unused_sdram_busy),
    .dst_clk(sdram_clk), .dst_rst(sdram_rst),
    .dst_valid(sdram_port_valid), .dst_data(sdram_port_word), .dst_response(sdram_read_data)
  );

  // DOWNLOAD EVENTS, SDRAM TO CTRL
  logic        event_write, event_full, event_empty;
  logic [76:0] event_entry;
  logic [4:0]  unused_event_free, unused_event_used;

  async_fifo #(.WIDTH(77), .DEPTH_LOG2(4)) event_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_en(event_write), .wr_data(event_entry),
    .wr_full(event_full), .wr_free(unused_event_free),
    .rd_clk(ctrl_clk), .rd_rst(ctrl_rst), .rd_en(event_ready), .rd_data(event_data),
    .rd_empty(event_empty), .rd_used(unused_event_used)
  );

  assign event_valid = ~event_empty;

  // SDRAM SIDE
  // sdram_ctrl and stripe_reader take their reset synchronously, from a flop
  // that is set with the domain reset and cleared one clock after it.
  logic sdram_unit_rst;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst)
      sdram_unit_rst <= 1'b1;
    else
      sdram_unit_rst <= 1'b0;
  end

  logic        write_valid, write_ready, write_last;
  logic [23:0] write_addr;
  logic [31:0] write_data;
  logic        read_req, read_ready, read_data_valid, controller_ready;
  logic [23:0] read_addr;
  logic [6:0]  read_words;
  logic [31:0] read_data;
  logic        io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe;
  logic [1:0]  io_ba;
  logic [12:0] io_a;
  logic [3:0]  io_dqm;
  logic [31:0] io_dq_out, io_dq_in;

  sdram_ctrl controller (
    .clk(sdram_clk), .rst(sdram_unit_rst),
    .wr_valid(write_valid), .wr_ready(write_ready), .wr_addr(write_addr), .wr_data(write_data),
    .wr_last(write_last),
    .rd_req(read_req), .rd_ready(read_ready), .rd_addr(read_addr), .rd_words(read_words),
    .rd_data_valid(read_data_valid), .rd_data(read_data),
    .ready(controller_ready),
    .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
    .io_ba(io_ba), .io_a(io_a), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
    .io_dq_in(io_dq_in)
  );

  sdram_io pads (
    .clk(sdram_clk), .clk_shifted(sdram_pad_clk),
    .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
    .io_ba(io_ba), .io_a(io_a), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
    .io_dq_in(io_dq_in),
    .sdram_clk_o(sdram_clk_o), .sdram_cke_o(sdram_cke_o), .sdram_cs_n_o(sdram_cs_n_o),
    .sdram_ras_n_o(sdram_ras_n_o), .sdram_cas_n_o(sdram_cas_n_o), .sdram_we_n_o(sdram_we_n_o),
    .sdram_ba_o(sdram_ba_o), .sdram_a_o(sdram_a_o), .sdram_dqm_o(sdram_dqm_o), .sdram_dq_io(sdram_dq_io)
  );

  // STRIPE READER AND STRIPE FIFO, SDRAM TO RENDER
  logic        read_start, read_slot, read_busy;
  logic [31:0] read_bytes;
  logic        stripe_write, stripe_valid, stripe_ready, stripe_empty, unused_stripe_full;
  logic [35:0] stripe_entry, stripe_data;
  logic [9:0]  stripe_free, unused_stripe_used;

  stripe_reader reader (
    .clk(sdram_clk), .rst(sdram_unit_rst), .flush(sdram_flush[0]),
    .read_start(read_start), .read_slot(read_slot), .read_bytes(read_bytes), .read_busy(read_busy),
    .rd_req(read_req), .rd_ready(read_ready), .rd_addr(read_addr), .rd_words(read_words),
    .rd_data_valid(read_data_valid), .rd_data(read_data),
    .fifo_write(stripe_write), .fifo_data(stripe_entry), .fifo_free(stripe_free)
  );

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) stripe_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst | sdram_flush[2]), .wr_en(stripe_write), .wr_data(stripe_entry),
    .wr_full(unused_stripe_full), .wr_free(stripe_free),
    .rd_clk(render_clk), .rd_rst(render_fifo_rst), .rd_en(stripe_ready), .rd_data(stripe_data),
    .rd_empty(stripe_empty), .rd_used(unused_stripe_used)
  );

  assign stripe_valid = ~stripe_empty;

  // SLOT MANAGER
  // The pass and sync toggles are synchronized inside slot_manager.
  localparam logic [15:0] SLOT_CMD_ADDRESS = 16'h0008;

  logic        pass_request, pass_grant, grant_slot, grant_bank, grant_two_sets;
  logic [31:0] grant_layer_map;
  logic [15:0] grant_pass, grant_length;
  logic [5:0]  grant_width64;
  logic [54:0] grant_cv, grant_ch;
  logic        sync_toggle, sync_served, sync_ignored;
  logic        link_reset, command_valid, event_ready_sdram;
  logic        faulted_pulse, unserved_pulse;

  reset_sync link_reset_sync (.clk(sdram_clk), .rst_async(rx_rst), .rst(link_reset));

  assign command_valid     = sdram_port_valid && sdram_port_word[48] &&
                             sdram_port_word[47:32] == SLOT_CMD_ADDRESS;
  assign event_ready_sdram = ~event_full;
  assign sdram_read_data   = '0;

  slot_manager slots (
    .clk(sdram_clk), .rst(sdram_rst),
    .rx_valid(~download_empty), .rx_ready(download_read), .rx_entry(download_head),
    .link_reset(link_reset),
    .wr_valid(write_valid), .wr_ready(write_ready), .wr_addr(write_addr), .wr_data(write_data),
    .wr_last(write_last),
    .read_start(read_start), .read_slot(read_slot), .read_bytes(read_bytes), .read_busy(read_busy),
    .pass_request(pass_request), .pass_grant(pass_grant),
    .grant_slot(grant_slot), .grant_pass(grant_pass), .grant_width64(grant_width64),
    .grant_length(grant_length), .grant_bank(grant_bank), .grant_two_sets(grant_two_sets),
    .grant_layer_map(grant_layer_map), .grant_cv(grant_cv), .grant_ch(grant_ch),
    .pixel_rst(pixel_rst), .sync_toggle(sync_toggle), .sync_served(sync_served),
    .sync_ignored(sync_ignored),
    .flush(sdram_flush[1]), .flush_request(flush_request_toggle),
    .command_valid(command_valid), .command(sdram_port_word[3:0]),
    .status_valid(event_write), .status_ready(event_ready_sdram), .status_event(event_entry),
    .faulted_pulse(faulted_pulse), .unserved_pulse(unserved_pulse),
    .status(sdram_status)
  );

  logic unused_sdram_side;

  assign unused_sdram_side = ^{controller_ready, sdram_port_word[31:4]};

  // RENDER SIDE
  logic [7:0]       lane_valid, lane_afull, lane_dense, lane_conflict;
  logic [7:0][71:0] lane_word;
  logic [7:0][9:0]  lane_free;
  logic [7:0][15:0] lane_dense_band;
  logic [7:0]       lane_bus_valid;
  logic [63:0]      lane_bus_lanes;
  logic [15:0]      lane_bus_kind;
  logic [255:0]     lane_bus_data;
  logic             bus_valid, format_error;
  logic [7:0]       bus_lanes;
  logic [1:0]       bus_kind;
  logic [31:0]      bus_data;
  logic             unused_render_side;

  dispatcher dispatch (
    .clk(render_clk), .rst(render_unit_rst),
    .pass_request(pass_request), .pass_grant(pass_grant),
    .grant_slot(grant_slot), .grant_pass(grant_pass), .grant_width64(grant_width64),
    .grant_length(grant_length), .grant_bank(grant_bank), .grant_two_sets(grant_two_sets),
    .grant_layer_map(grant_layer_map), .grant_cv(grant_cv), .grant_ch(grant_ch),
    .stripe_valid(stripe_valid), .stripe_ready(stripe_ready), .stripe_data(stripe_data),
    .lane_afull(lane_afull),
    .bus_valid(bus_valid), .bus_lanes(bus_lanes), .bus_kind(bus_kind), .bus_data(bus_data),
    .lane_bus_valid(lane_bus_valid), .lane_bus_lanes(lane_bus_lanes),
    .lane_bus_kind(lane_bus_kind), .lane_bus_data(lane_bus_data),
    .format_error(format_error)
  );

  // Each lane takes its own register copy of the broadcast bus.
  generate
    for (genvar i = 0; i < 8; i++) begin : gen_lane
      lane #(.LANE(i)) render_lane (
        .clk(render_clk), .rst(render_unit_rst),
        .bus_valid(lane_bus_valid[i]), .bus_lanes(lane_bus_lanes[8*i +: 8]),
        .bus_kind(lane_bus_kind[2*i +: 2]), .bus_data(lane_bus_data[32*i +: 32]),
        .lane_afull(lane_afull[i]),
        .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data), .cfg_rdata(lane_cfg_rdata[i]),
        .out_valid(lane_valid[i]), .out_data(lane_word[i]), .out_free(lane_free[i]),
        .dense(lane_dense[i]), .dense_band(lane_dense_band[i]), .table_conflict(lane_conflict[i])
      );
    end
  endgenerate

  assign unused_render_side = ^{lane_cfg_rdata[7:1], lane_conflict[7:1], bus_valid, bus_lanes,
                                bus_kind, bus_data};

  // A format error can repeat on following clocks, and pulse_sync needs its
  // pulses three ctrl clocks apart, so one is passed every eight clocks at
  // most. FAULT is sticky, so nothing is lost.
  logic       format_event;
  logic [2:0] format_quiet;

  always_ff @(posedge render_clk or posedge render_rst) begin
    if (render_rst) begin
      format_event <= 1'b0;
      format_quiet <= '0;
    end else begin
      format_event <= format_error && format_quiet == '0;
      if (format_error && format_quiet == '0)
        format_quiet <= 3'd7;
      else if (format_quiet != '0)
        format_quiet <= format_quiet - 3'd1;
    end
  end

  // RENDER STATUS
  // Every lane sees the same table writes, so lane 0's conflicts are counted.
  logic [31:0] table_conflicts;

  always_ff @(posedge render_clk or posedge render_count_rst) begin
    if (render_count_rst)
      table_conflicts <= '0;
    else if (lane_conflict[0])
      table_conflicts <= table_conflicts + 32'd1;
  end

  assign render_status = table_conflicts;

  // DENSE EVENTS, RENDER TO CTRL
  // The first dense band is held until the handshake takes it, and later
  // events in that time are dropped, because DENSE keeps the first band only.
  logic        dense_pending, dense_taken, unused_dense_response, dense_busy;
  logic [15:0] dense_band_hold;

  always_ff @(posedge render_clk or posedge render_rst) begin
    if (render_rst) begin
      dense_pending   <= 1'b0;
      dense_band_hold <= '0;
    end else if (dense_taken) begin
      dense_pending <= 1'b0;
    end else if (!dense_pending && lane_dense != '0) begin
      dense_pending <= 1'b1;
      for (int i = 7; i >= 0; i--)
        if (lane_dense[i])
          dense_band_hold <= lane_dense_band[i];
    end
  end

  cdc_handshake #(.WIDTH(16), .RESPONSE_WIDTH(1)) dense_crossing (
    .src_clk(render_clk), .src_rst(render_rst),
    .src_valid(dense_pending), .src_data(dense_band_hold), .src_ready(dense_taken),
    .src_response(unused_dense_response), .src_busy(dense_busy),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst),
    .dst_valid(dense_event), .dst_data(dense_band_ctrl), .dst_response(1'b0)
  );

  // OUTPUT
  logic [55:0] lvds_word;
  logic        primed, packer_busy, reduced_rate, die_dense, die_cut, render_enabled;
  logic [31:0] dies_sent;
  logic        faulted_pixel;

  pulse_sync faulted_to_packer (
    .src_clk(sdram_clk), .src_rst(sdram_rst), .src_pulse(faulted_pulse),
    .dst_clk(pixel_clk), .dst_rst(pixel_rst), .dst_pulse(faulted_pixel)
  );

  out_stage output_packer (
    .render_clk(render_clk), .render_rst(render_fifo_rst),
    .lane_valid(lane_valid), .lane_word(lane_word), .lane_free(lane_free),
    .clk(pixel_clk), .rst(pixel_rst), .count_rst(pixel_count_rst), .flush(pixel_flush),
    .latency(latency), .stripe_sync(stripe_sync_i), .render_enable(render_enable),
    .sync_faulted(faulted_pixel),
    .sync_toggle(sync_toggle), .sync_served(sync_served), .sync_ignored(sync_ignored),
    .enabled(render_enabled), .word(lvds_word),
    .primed(primed), .busy(packer_busy), .reduced_rate(reduced_rate), .dense(die_dense),
    .die_cut(die_cut), .dies_sent(dies_sent)
  );

  lvds_tx serializer (
    .clk(pixel_clk), .eclk(eclk), .rst(serializer_rst), .word(lvds_word),
    .lvds_data(lvds_data_o), .lvds_clk(lvds_clk_o)
  );

  assign pixel_status = {packer_busy, primed, dies_sent};

  // The stage pins leave straight from pixel-domain registers.
  always_ff @(posedge pixel_clk or posedge pixel_rst) begin
    if (pixel_rst) begin
      stage_ready_o <= 1'b0;
      dense_band_o  <= 1'b0;
    end else begin
      stage_ready_o <= primed & ~packer_busy & render_enabled;
      dense_band_o  <= die_dense;
    end
  end

  // FAULT EVENTS
  logic die_cut_ctrl, format_error_ctrl, faulted_ctrl, unserved_ctrl, unused_reduced_rate;

  pulse_sync faulted_crossing (
    .src_clk(sdram_clk), .src_rst(sdram_rst), .src_pulse(faulted_pulse),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(faulted_ctrl)
  );

  pulse_sync unserved_crossing (
    .src_clk(sdram_clk), .src_rst(sdram_rst), .src_pulse(unserved_pulse),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(unserved_ctrl)
  );

  pulse_sync format_error_crossing (
    .src_clk(render_clk), .src_rst(render_rst), .src_pulse(format_event),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(format_error_ctrl)
  );

  pulse_sync die_cut_crossing (
    .src_clk(pixel_clk), .src_rst(pixel_rst), .src_pulse(die_cut),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(die_cut_ctrl)
  );

  assign fault_event = {die_cut_ctrl, unserved_ctrl, reset_event, format_error_ctrl, faulted_ctrl};
  assign unused_reduced_rate = ^{reduced_rate, dense_busy, rx_clock_running, pixel_port_word[31:24]};

  // LEDS
  // Slot LEDs light while a slot holds anything, the render LED while a slot
  // renders. Each leaves from a register of its own domain.
  logic [2:0] slot_leds;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst)
      slot_leds <= '0;
    else
      slot_leds <= {sdram_status[289:288] == 2'd3 || sdram_status[291:290] == 2'd3,
                    sdram_status[291:290] != 2'd0, sdram_status[289:288] != 2'd0};
  end

  assign led_o = {slot_leds, link_up_ctrl};

endmodule
