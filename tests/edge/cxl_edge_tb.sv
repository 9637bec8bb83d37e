`timescale 1ns/1ps

`include "cxl_flit_pkg.svh"
import cxl_flit_pkg::*;
`include "cxl_link_partner.svh"

module cxl_edge_tb;

  localparam logic [11:0] REG_VLSM_TARGET = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h010;
  localparam logic [11:0] REG_SEQ_ERRORS = 12'h014;
  localparam logic [11:0] REG_DROPS = 12'h018;
  localparam logic [11:0] REG_ALMP_ERRORS = 12'h01C;
  localparam logic [11:0] REG_REPLAYS = 12'h020;

  // slot codes: a new flit is its number, a replayed flit is offset by REPLAYED
  localparam int SLOT_NOP = -1;
  localparam int NO_CODE = -2;
  localparam int REPLAYED = 1024;

  localparam int TIMER_LIMIT = 1024;
  localparam int WINDOW = 10;
  localparam int HELD_WINDOW = 20;
  localparam int NAK_WINDOW = 8;
  localparam int STALLED = 14;

  // ports
  logic lclk = 1'b0;
  logic rxclk = 1'b0;
  logic pclk = 1'b0;
  logic lrst_n = 1'b0;
  logic rxrst_n = 1'b0;
  logic presetn = 1'b0;
  logic [1:0] tx_valid = '0;
  logic [1:0] tx_sof = '0;
  logic [511:0] tx_data [0:1];
  wire [1:0] tx_ready;
  logic [1:0] rx_ready = 2'b11;
  wire [1:0] rx_valid;
  wire [1:0] rx_sof;
  wire [511:0] rx_data [0:1];
  wire [527:0] pt_out;
  wire phy_tx_valid;
  wire [511:0] phy_tx_data;
  logic phy_rx_valid = 1'b0;
  logic phy_rx_sof = 1'b0;
  logic [511:0] phy_rx_data = '0;
  logic phy_link_up = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  cxl_arbmux dut (
    .lclk           (lclk),
    .rxclk          (rxclk),
    .pclk           (pclk),
    .scan_clk       (1'b0),
    .lrst_n         (lrst_n),
    .rxrst_n        (rxrst_n),
    .presetn        (presetn),
    .ll_io_tx_valid (tx_valid[0]),
    .ll_io_tx_sof   (tx_sof[0]),
    .ll_io_tx_data  (tx_data[0]),
    .ll_io_tx_ready (tx_ready[0]),
    .ll_cm_tx_valid (tx_valid[1]),
    .ll_cm_tx_sof   (tx_sof[1]),
    .ll_cm_tx_data  (tx_data[1]),
    .ll_cm_tx_ready (tx_ready[1]),
    .ll_io_rx_valid (rx_valid[0]),
    .ll_io_rx_sof   (rx_sof[0]),
    .ll_io_rx_data  (rx_data[0]),
    .ll_io_rx_ready (rx_ready[0]),
    .ll_cm_rx_valid (rx_valid[1]),
    .ll_cm_rx_sof   (rx_sof[1]),
    .ll_cm_rx_data  (rx_data[1]),
    .ll_cm_rx_ready (rx_ready[1]),
    .pt_in          (528'd0),
    .pt_out         (pt_out),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_hold    (1'b0),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_sof     (phy_rx_sof),
    .phy_rx_data    (phy_rx_data),
    .phy_link_up    (phy_link_up),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // run control
  string test_name = "";
  real period_ns = 1.0;
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  cxl_link_partner partner = new();

  // transmit monitor
  bit monitor_up = 1'b0;
  bit tx_quiet = 1'b0;
  longint slot_base = 0;
  flit_t slot_flit = '0;
  int dut_next = 0;
  int dut_ack = 0;
  flit_t dut_sent [0:1023];
  int slot_code [longint];
  int slot_type [longint];
  logic [15:0] slot_header [longint];
  logic [23:0] slot_almp [longint];
  longint last_decision = -1;
  logic [23:0] last_almp = '0;
  int dut_naks = 0;
  int lose_first = -1;
  int lose_last = -1;
  int lost_flits = 0;
  int corrupt_code = NO_CODE;
  int corrupted = 0;

  // link-layer transmit drivers, io at index 0
  int tx_waiting [0:1] = '{0, 0};
  longint tx_from [0:1] = '{0, 0};
  int tx_beat [0:1] = '{-1, -1};
  flit_t tx_current [0:1];
  flit_t tx_flits [0:1][$];
  int tx_sent [0:1] = '{0, 0};
  int partner_taken [0:1] = '{0, 0};
  longint first_beat_cycle [0:1] = '{-1, -1};

  // link-layer receive monitor, flits tagged with their link-up and index
  int link_epoch = 0;
  string rx_label = "receive";
  int rx_beat [0:1] = '{-1, -1};
  bit rx_stale [0:1] = '{1'b0, 1'b0};
  flit_t rx_flit [0:1];
  flit_t rx_expect [0:1][$];
  int rx_taken [0:1] = '{0, 0};

  // partner transmit
  int partner_want = NOP;
  int partner_payloads = 0;
  bit partner_auto = 1'b0;
  longint partner_from = 0;
  longint partner_at = -1;
  int partner_beat = -1;
  flit_t partner_flit = '0;
  flit_t shot_flit = '0;
  bit shot_done = 1'b0;

  // lags measured in the run, from the start of a partner flit
  int timer_lag = 0;
  int status_lag = 0;
  int nak_lag = 0;

  // register write beside partner flits
  bit target_written = 1'b0;
  longint target_cycle = 0;

  // beat-level receive monitor, partner flits keyed by link-up * 65536 + index
  bit beats_checked = 1'b0;
  string trial_label = "receive";
  int payloads_sent = 0;
  flit_t sent_payload [int];
  int payload_order [0:1][$];
  int beat_key [0:1] = '{-1, -1};
  int beat_position [0:1] = '{-1, -1};
  int up_epoch = 0;
  int banned_key = -1;
  longint banned_start = 0;
  bit first_pending = 1'b0;
  int first_epoch = 0;
  int traced_key = -1;
  int traced_beats = 0;
  longint traced_first = -1;
  longint traced_last = -1;

  // phy_tx slot monitor
  bit slots_checked = 1'b0;
  bit tx_gaps = 1'b0;
  bit link_seen = 1'b1;
  longint link_fall = -1;
  longint down_from = -1;
  longint run_start = -1;
  bit first_slot_due = 1'b0;
  flit_t first_slot = '0;

  // a partner flit started in a given cycle even while phy_link_up is low
  bit shot_anytime = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    tx_data[0] = '0;
    tx_data[1] = '0;
    #(0.1 * period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        lclk = ~lclk;
      end
      begin
        #(0.37 * period_ns);
        forever begin
          #(period_ns / 2.0);
          rxclk = ~rxclk;
        end
      end
      forever begin
        #(5.0 * period_ns);
        pclk = ~pclk;
      end
    join_none
  end

  function automatic string slot_text(int code);
    if (code == SLOT_NOP) begin
      return "NOP";
    end
    if (code >= REPLAYED) begin
      return $sformatf("replay %0d", code - REPLAYED);
    end
    return $sformatf("new %0d", code);
  endfunction

  function automatic bit is_lost(int number);
    if (lose_first < 0) begin
      return 1'b0;
    end
    return ((number - lose_first) & 1023) <= ((lose_last - lose_first) & 1023);
  endfunction

  function automatic longint decision_from(longint from);
    longint offset = (from - slot_base) % 4;
    return offset == 0 ? from : from + 4 - offset;
  endfunction

  // lclk monitor, a value sampled at a rising edge belongs to the cycle that ends there
  always @(posedge lclk) begin
    cycle++;
    watch_cycle();
  end

  function automatic void watch_cycle();
    longint phase;
    for (int channel = 0; channel < 2; channel++) begin
      if (tx_valid[channel] && tx_ready[channel] === 1'b1 && tx_beat[channel] >= 0) begin
        if (tx_beat[channel] == 0) begin
          tx_flits[channel].push_back(tx_current[channel]);
          first_beat_cycle[channel] = cycle;
        end
        tx_beat[channel] = tx_beat[channel] == 3 ? -1 : tx_beat[channel] + 1;
      end
    end

    if (phy_link_up !== 1'b1) begin
      link_fall = cycle;
      if (link_seen) begin
        down_from = cycle;
      end
    end
    link_seen = phy_link_up === 1'b1;

    for (int channel = 0; channel < 2; channel++) begin
      if (rx_valid[channel] === 1'b1 && rx_ready[channel]) begin
        if (beats_checked) begin
          follow_beat(channel);
        end else begin
          take_beat(channel);
        end
      end
    end
    if (slots_checked) begin
      watch_slots();
    end

    // a link-down ends the slots, and the next link-up starts from sequence number 0
    if (monitor_up && !phy_link_up) begin
      monitor_up = 1'b0;
      tx_quiet = 1'b0;
    end
    if (!monitor_up && phy_tx_valid !== 1'b1) begin
      tx_quiet = 1'b1;
    end
    if (!monitor_up && tx_quiet && phy_link_up && phy_tx_valid === 1'b1) begin
      monitor_up = 1'b1;
      up_epoch = link_epoch;
      slot_base = cycle;
      dut_next = 0;
      dut_ack = 0;
      partner.link_up(1'b0);
      partner_from = cycle + 8;
    end
    if (monitor_up) begin
      phase = (cycle - slot_base) % 4;
      if (phy_tx_valid !== 1'b1) begin
        fail("phy_tx_valid low in a slot with no hold");
      end
      slot_flit[512*phase +: 512] = phy_tx_data;
      if (phase == 3) begin
        take_flit(cycle - 3, slot_flit);
      end
    end
  endfunction

  function automatic void take_beat(int channel);
    string port = channel == 0 ? "ll_io_rx" : "ll_cm_rx";
    int epoch;
    int index;
    if (rx_sof[channel] === 1'b1) begin
      // a flit cut short by a link-down is dropped
      if (rx_beat[channel] >= 0 && monitor_up) begin
        fail($sformatf("%s sof inside a flit", port));
      end
      rx_beat[channel] = 0;
      epoch = int'(rx_data[channel][16 +: 16]);
      index = int'(rx_data[channel][32 +: 16]);
      rx_stale[channel] = epoch != link_epoch;
      if (rx_stale[channel]) begin
        fail($sformatf("%s: %s delivered a flit of link-up %0d (index %0d) in link-up %0d", rx_label, port, epoch,
                       index, link_epoch));
      end
    end else if (rx_beat[channel] < 0) begin
      fail($sformatf("%s beat without sof", port));
      return;
    end
    rx_flit[channel][512*rx_beat[channel] +: 512] = rx_data[channel];
    if (rx_beat[channel] < 3) begin
      rx_beat[channel]++;
      return;
    end

    rx_beat[channel] = -1;
    if (rx_stale[channel]) begin
      return;
    end
    if (rx_taken[channel] >= rx_expect[channel].size()
        || !same_payload(rx_flit[channel], rx_expect[channel][rx_taken[channel]], 1'b0)) begin
      fail($sformatf("%s: %s flit %0d of link-up %0d delivered out of order, twice or changed", rx_label, port,
                     rx_taken[channel], link_epoch));
    end
    rx_taken[channel]++;
  endfunction

  function automatic string flit_name(int key);
    return $sformatf("flit %0d of link-up %0d", key % 65536, key / 65536);
  endfunction

  function automatic logic [511:0] payload_beat(logic [511:0] data, int position);
    flit_t mask = payload_mask(1'b0);
    return data & mask[512*position +: 512];
  endfunction

  // each beat against the partner's flit, so a beat left out or delivered late is seen where it happens
  function automatic void follow_beat(int channel);
    string port = channel == 0 ? "ll_io_rx" : "ll_cm_rx";
    logic [511:0] data = rx_data[channel];
    int key;
    int place[$];
    int skipped;
    int position;
    int found = -1;

    if (rx_sof[channel] === 1'b1) begin
      // a flit cut short by a link-down is dropped, and the design sees the link go down some cycles after the port
      if (beat_position[channel] >= 0 && beat_position[channel] < 3 && beat_key[channel] / 65536 == link_epoch) begin
        fail($sformatf("%s: %s sof in cycle %0d after beat %0d of %s", trial_label, port, cycle,
                       beat_position[channel], flit_name(beat_key[channel])));
      end
      beat_position[channel] = -1;
      key = 65536 * int'(data[16 +: 16]) + int'(data[32 +: 16]);
      if (!sent_payload.exists(key) || payload_beat(data, 0) != payload_beat(sent_payload[key][511:0], 0)) begin
        fail($sformatf("%s: %s delivered a beat 0 in cycle %0d that the partner never sent", trial_label, port,
                       cycle));
        return;
      end
      if (key == banned_key) begin
        fail($sformatf("%s: %s delivered the flit begun in cycle %0d (link-up %0d) in cycle %0d", trial_label, port,
                       banned_start, key / 65536, cycle));
      end else if (key / 65536 < up_epoch) begin
        fail($sformatf("%s: %s delivered %s in cycle %0d, after link-up %0d", trial_label, port, flit_name(key),
                       cycle, up_epoch));
      end
      if (first_pending) begin
        first_pending = 1'b0;
        if (key / 65536 != first_epoch) begin
          fail($sformatf("%s: first flit delivered after the link-down is %s (%s, cycle %0d), not one of link-up %0d",
                         trial_label, flit_name(key), port, cycle, first_epoch));
        end
      end

      // flits of an earlier link-up may be lost at its link-down, no others
      place = payload_order[channel].find_first_index(entry) with (entry == key);
      if (place.size() == 0) begin
        fail($sformatf("%s: %s delivered %s twice or on the wrong port in cycle %0d", trial_label, port,
                       flit_name(key), cycle));
        return;
      end
      for (int index = 0; index < place[0]; index++) begin
        skipped = payload_order[channel].pop_front();
        if (skipped / 65536 >= key / 65536) begin
          fail($sformatf("%s: %s delivered %s in cycle %0d before %s", trial_label, port, flit_name(key), cycle,
                         flit_name(skipped)));
        end
      end
      void'(payload_order[channel].pop_front());
      beat_key[channel] = key;
      beat_position[channel] = 0;
    end else begin
      if (beat_position[channel] < 0 || beat_position[channel] == 3) begin
        fail($sformatf("%s: %s beat without sof in cycle %0d", trial_label, port, cycle));
        return;
      end
      key = beat_key[channel];
      position = beat_position[channel] + 1;
      if (payload_beat(data, position) != payload_beat(sent_payload[key][512*position +: 512], position)) begin
        for (int other = 0; other < 4; other++) begin
          if (payload_beat(data, other) == payload_beat(sent_payload[key][512*other +: 512], other)) begin
            found = other;
          end
        end
        if (found >= 0) begin
          fail($sformatf("%s: %s delivered beat %0d of %s in place of beat %0d in cycle %0d", trial_label, port,
                         found, flit_name(key), position, cycle));
        end else begin
          fail($sformatf("%s: %s delivered a beat that is no beat of %s in place of beat %0d in cycle %0d",
                         trial_label, port, flit_name(key), position, cycle));
        end
        beat_position[channel] = -1;
        return;
      end
      if (key / 65536 < up_epoch) begin
        fail($sformatf("%s: %s delivered beat %0d of %s in cycle %0d, after link-up %0d", trial_label, port, position,
                       flit_name(key), cycle, up_epoch));
      end
      beat_position[channel] = position;
    end

    if (key == traced_key) begin
      if (traced_beats == 0) begin
        traced_first = cycle;
      end
      traced_beats++;
      traced_last = cycle;
    end
  endfunction

  // with phy_tx_hold low, phy_tx_valid is high in whole slots from the first flit of a link-up until the design
  // sees the link go down, and only a run under way when phy_link_up falls may end inside a slot
  function automatic void watch_slots();
    if (phy_link_up !== 1'b1) begin
      first_slot_due = 1'b1;
    end
    if (phy_tx_valid === 1'b1) begin
      if (run_start < 0) begin
        run_start = cycle;
      end
      if (first_slot_due && run_start > down_from && cycle - run_start < 4) begin
        first_slot[512*(cycle - run_start) +: 512] = phy_tx_data;
        if (cycle - run_start == 3) begin
          first_slot_due = 1'b0;
          check_first_slot();
        end
      end
      return;
    end
    if (run_start >= 0 && down_from < run_start && (cycle - run_start) % 4 != 0) begin
      fail($sformatf("%s: phy_tx_valid high for %0d cycles from cycle %0d, not whole slots", trial_label,
                     cycle - run_start, run_start));
    end
    run_start = -1;
  endfunction

  // the sequence number and last ACK start again at each link-up
  function automatic void check_first_slot();
    int flit_type = int'(first_slot[1:0]);
    int command = int'(first_slot[3:2]);
    int number = int'(first_slot[15:6]);
    bit fresh = flit_type == NOP ? command == ACK && number == 1023 : command == SEQ && number == 0;
    if (crc_status(first_slot, 1'b0) != 2'b11) begin
      fail($sformatf("%s: first flit after the link-down, from cycle %0d, has a bad CRC", trial_label, run_start));
    end else if (!fresh) begin
      fail($sformatf("%s: first flit after the link-down, from cycle %0d, has header %04h, %s", trial_label,
                     run_start, first_slot[15:0], "expected SEQ 0 or a NOP with ACK 1023"));
    end
  endfunction

  // flits taken before a link-down can be lost with it, so the next flit sent may be a later one
  function automatic int offered_from(int channel, int first, flit_t flit);
    for (int index = first; index < tx_flits[channel].size(); index++) begin
      if (same_payload(flit, tx_flits[channel][index], 1'b0)) begin
        return index;
      end
    end
    return first;
  endfunction

  function automatic void take_flit(longint slot_start, flit_t flit);
    longint decision = slot_start - 4;
    int flit_type = int'(flit[1:0]);
    int command = int'(flit[3:2]);
    int number = int'(flit[15:6]);
    int code;
    int channel;
    bit accepted;
    int accepted_number;
    bit corrupt;

    if (crc_status(flit, 1'b0) != 2'b11) begin
      fail($sformatf("flit with a bad CRC (header %04h)", flit[15:0]));
    end
    if (command == NAK) begin
      dut_naks++;
    end

    if (flit_type == NOP) begin
      code = SLOT_NOP;
      if (command == SEQ) begin
        fail("NOP flit carries SEQ");
      end
    end else if (command == SEQ && number != dut_next) begin
      code = REPLAYED + number;
      if (((dut_next - number) & 1023) > 128) begin
        fail($sformatf("replayed number %0d is not outstanding (next %0d)", number, dut_next));
      end else if (dut_sent[number][1:0] != flit[1:0] || !same_payload(flit, dut_sent[number], 1'b0)) begin
        fail($sformatf("replayed flit %0d differs from the one first sent", number));
      end
    end else begin
      code = dut_next;
      dut_sent[dut_next] = flit;
      dut_next = (dut_next + 1) & 1023;
      if (flit_type == IO || flit_type == CM) begin
        channel = flit_type - 1;
        if (tx_gaps) begin
          tx_sent[channel] = offered_from(channel, tx_sent[channel], flit);
        end
        if (tx_sent[channel] >= tx_flits[channel].size()) begin
          fail($sformatf("channel %0d flit sent that was never offered", channel));
        end else if (!same_payload(flit, tx_flits[channel][tx_sent[channel]], 1'b0)) begin
          fail($sformatf("channel %0d flit %0d payload differs from the link layer's", channel, tx_sent[channel]));
        end
        tx_sent[channel]++;
      end else begin
        last_almp = flit[16 +: 24];
        slot_almp[decision] = last_almp;
      end
    end
    slot_code[decision] = code;
    slot_type[decision] = flit_type;
    slot_header[decision] = flit[15:0];
    last_decision = decision;

    // the lost flits never reach the partner
    if (code >= 0 && code < REPLAYED && flit_type != NOP && is_lost(code)) begin
      lost_flits++;
      return;
    end
    corrupt = code == corrupt_code;
    if (corrupt) begin
      corrupt_code = NO_CODE;
      corrupted++;
    end
    partner.receive(flit, corrupt, accepted, accepted_number);
    if (accepted && (flit_type == IO || flit_type == CM)) begin
      channel = flit_type - 1;
      if (tx_gaps) begin
        partner_taken[channel] = offered_from(channel, partner_taken[channel], flit);
      end
      if (partner_taken[channel] >= tx_sent[channel]
          || !same_payload(flit, tx_flits[channel][partner_taken[channel]], 1'b0)) begin
        fail($sformatf("partner accepted channel %0d flit %0d out of order or changed", channel,
                       partner_taken[channel]));
      end
      partner_taken[channel]++;
    end
  endfunction

  function automatic flit_t tagged_flit();
    flit_t flit = random_flit();
    flit[16 +: 16] = 16'(link_epoch);
    flit[32 +: 16] = 16'(partner_payloads);
    partner_payloads++;
    return flit;
  endfunction

  // partner transmit, driven on the falling edge of rxclk
  function automatic void partner_send();
    cxl_link_partner::slot_kind_t kind;
    int number;
    int flit_type;
    int command;
    int carried;
    int key;
    flit_t content = partner_want == NOP ? '0 : tagged_flit();
    partner_flit = partner.next_flit(partner_want, content, kind, number, flit_type);
    if (kind == cxl_link_partner::SLOT_PAYLOAD) begin
      rx_expect[flit_type - 1].push_back(partner_flit);
      key = 65536 * int'(partner_flit[16 +: 16]) + int'(partner_flit[32 +: 16]);
      sent_payload[key] = partner_flit;
      payload_order[flit_type - 1].push_back(key);
      payloads_sent++;
    end
    partner_beat = 0;
    command = int'(partner_flit[3:2]);
    carried = int'(partner_flit[15:6]);
    if (command == ACK && ((carried - dut_ack) & 1023) < ((dut_next - dut_ack) & 1023)) begin
      dut_ack = (carried + 1) & 1023;
    end else if (command == NAK) begin
      dut_ack = carried;
    end
    if (cycle == partner_at) begin
      shot_flit = partner_flit;
      shot_done = 1'b1;
      partner_at = -1;
    end
  endfunction

  always @(negedge rxclk) begin
    if (monitor_up) begin
      partner.tick();
    end
    if (partner_beat < 0 && (monitor_up || shot_anytime) && cycle >= partner_from
        && (partner_auto || cycle == partner_at)) begin
      partner_send();
    end
    if (partner_beat >= 0) begin
      phy_rx_valid <= 1'b1;
      phy_rx_sof <= partner_beat == 0;
      phy_rx_data <= partner_flit[512*partner_beat +: 512];
      partner_beat = partner_beat == 3 ? -1 : partner_beat + 1;
    end else begin
      phy_rx_valid <= 1'b0;
      phy_rx_sof <= 1'b0;
      phy_rx_data <= '0;
    end
  end

  // link-layer transmit, driven on the falling edge of lclk for the next cycle
  always @(negedge lclk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (tx_beat[channel] < 0 && tx_waiting[channel] > 0 && cycle + 1 >= tx_from[channel]) begin
        tx_current[channel] = random_flit();
        tx_beat[channel] = 0;
        tx_waiting[channel]--;
      end
      if (tx_beat[channel] >= 0) begin
        tx_valid[channel] <= 1'b1;
        tx_sof[channel] <= tx_beat[channel] == 0;
        tx_data[channel] <= tx_current[channel][512*tx_beat[channel] +: 512];
      end else begin
        tx_valid[channel] <= 1'b0;
        tx_sof[channel] <= 1'b0;
      end
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits == 4) begin
        break;
      end
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low in the access phase at %03h", address));
    end
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("apb_pslverr high at %03h", address));
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    apb_access(1'b1, address, data, read_data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // a snapshot is at most 8 pclk cycles old
  task automatic settle_snapshot();
    repeat (12) @(posedge pclk);
  endtask

  task automatic check_status(input string label, input int io_state, input int cm_state, input bit replay);
    logic [31:0] status;
    settle_snapshot();
    apb_read(REG_STATUS, status);
    $display("INFO %s: STATUS io_state %0d cm_state %0d link_up %0d replay_active %0d", label, status[2:0],
             status[6:4], status[8], status[9]);
    if (status[2:0] != 3'(io_state) || status[6:4] != 3'(cm_state) || !status[8] || status[9] != replay) begin
      fail($sformatf("%s: STATUS %03h, expected io_state %0d cm_state %0d link_up 1 replay_active %0d", label,
                     status[10:0], io_state, cm_state, replay));
    end
  endtask

  task automatic check_counter(input logic [11:0] address, input string name, input int expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic check_counters(input int replays);
    settle_snapshot();
    check_counter(REG_CRC_ERRORS, "CRC_ERRORS", 0);
    check_counter(REG_SEQ_ERRORS, "SEQ_ERRORS", 0);
    check_counter(REG_DROPS, "DROPS", 0);
    check_counter(REG_ALMP_ERRORS, "ALMP_ERRORS", 0);
    check_counter(REG_REPLAYS, "REPLAYS", replays);
  endtask

  // link control
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge lclk);
  endtask

  // until everything sent both ways is acknowledged, then the partner falls silent
  task automatic quiesce();
    int calm = 0;
    partner_auto = 1'b1;
    for (int count = 0; calm < 32; count++) begin
      if (count == 4000) begin
        fail("link did not settle");
        break;
      end
      @(posedge lclk);
      if (tx_beat[0] < 0 && tx_beat[1] < 0 && tx_waiting[0] == 0 && tx_waiting[1] == 0
          && partner.outstanding() == 0 && !partner.replay_active() && partner.almp_queue.size() == 0
          && partner.waiting.size() == 0 && partner.expected == dut_next && dut_ack == dut_next) begin
        calm++;
      end else begin
        calm = 0;
      end
    end
    partner_auto = 1'b0;
    wait_cycles(40);
  endtask

  // flits of the last link-up that are still expected are gone with it
  function automatic void link_rise();
    phy_link_up = 1'b1;
    link_epoch++;
    partner_payloads = 0;
    for (int channel = 0; channel < 2; channel++) begin
      rx_beat[channel] = -1;
      rx_expect[channel].delete();
      rx_taken[channel] = 0;
    end
  endfunction

  task automatic bring_up();
    #(40.0 * period_ns);
    @(negedge lclk);
    lrst_n = 1'b1;
    @(negedge rxclk);
    rxrst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (12) @(posedge pclk);
    @(negedge lclk);
    link_rise();
    for (int count = 0; !monitor_up; count++) begin
      if (count == 400) begin
        fail("no flit after phy_link_up");
        break;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b1;
    for (int count = 0; !(partner.state[0] == VLSM_ACTIVE && partner.state[1] == VLSM_ACTIVE); count++) begin
      if (count == 600) begin
        fail("partner vLSMs did not reach Active");
        break;
      end
      @(posedge lclk);
    end
    quiesce();

    // the power-on rxclk reset gives one drop and one NAK
    check_status("after link-up", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    for (logic [11:0] address = REG_CRC_ERRORS; address <= REG_REPLAYS; address += 4) begin
      apb_write(address, 32'h0);
    end
    dut_naks = 0;
    check_counters(0);
  endtask

  task automatic wait_slot(input longint decision);
    for (int count = 0; !slot_code.exists(decision); count++) begin
      if (count == 2000) begin
        fail($sformatf("no slot decided in cycle %0d", decision));
        break;
      end
      @(posedge lclk);
    end
  endtask

  // first slot after a decision that carries a code
  task automatic wait_code(input int code, input longint after, input int limit, output longint decision);
    decision = -1;
    for (int count = 0; count < limit; count++) begin
      @(posedge lclk);
      if (last_decision > after && slot_code[last_decision] == code) begin
        decision = last_decision;
        break;
      end
    end
    if (decision < 0) begin
      fail($sformatf("no %s within %0d cycles", slot_text(code), limit));
    end
  endtask

  // a single partner flit starting in a given cycle
  task automatic partner_shot(input longint start);
    if (start <= cycle + 1) begin
      fail($sformatf("partner flit for cycle %0d asked for in cycle %0d", start, cycle));
    end
    shot_done = 1'b0;
    partner_at = start;
    while (!shot_done && cycle <= start + 1) begin
      @(posedge lclk);
    end
    if (!shot_done) begin
      fail($sformatf("partner flit not sent in cycle %0d", start));
      partner_at = -1;
    end
  endtask

  function automatic void expect_slot(input string label, input longint decision, input int code);
    if (!slot_code.exists(decision)) begin
      fail($sformatf("%s: no slot decided in cycle %0d", label, decision));
    end else if (slot_code[decision] != code) begin
      fail($sformatf("%s: slot decided in cycle %0d carries %s, expected %s", label, decision,
                     slot_text(slot_code[decision]), slot_text(code)));
    end
  endfunction

  function automatic void show_slots(input string label, input longint first, input longint last);
    string text = "";
    for (longint decision = first; decision <= last; decision += 4) begin
      if (slot_code.exists(decision) && slot_code[decision] != SLOT_NOP) begin
        text = {text, $sformatf(" %0d:%s", decision, slot_text(slot_code[decision]))};
      end
    end
    $display("INFO %s: slots decided in cycles %0d to %0d, NOP except%s", label, first, last, text);
  endfunction

  function automatic void check_partner();
    if (partner.seq_errors != 0) begin
      fail($sformatf("partner counted %0d sequence errors, expected 0", partner.seq_errors));
    end
    if (partner.crc_errors != corrupted) begin
      fail($sformatf("partner counted %0d CRC errors, expected %0d", partner.crc_errors, corrupted));
    end
    if (partner.almp_errors != 0) begin
      fail($sformatf("partner saw %0d unexpected ALMPs", partner.almp_errors));
    end
    if (dut_naks != 0) begin
      fail($sformatf("design sent %0d NAKs with no receive error", dut_naks));
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (partner_taken[channel] != tx_flits[channel].size()) begin
        fail($sformatf("partner accepted %0d of %0d channel %0d flits", partner_taken[channel],
                       tx_flits[channel].size(), channel));
      end
    end
  endfunction

  // the second of two io flits is lost on the wire and a partner NOP acknowledges the first, so only the
  // replay timer brings the second back
  task automatic timer_trial(input int offset, input bit corner, output longint ack_cycle,
                             output longint replay_decision);
    int first = dut_next;
    int lost = (dut_next + 1) & 1023;
    longint lost_decision;
    longint expiry = -1;
    longint last;
    string label = corner ? "timer corner" : $sformatf("timer phase %0d", offset);

    lose_first = lost;
    lose_last = lost;
    tx_from[0] = 0;
    tx_waiting[0] = 2;
    wait_code(lost, last_decision, 200, lost_decision);
    wait_cycles(8);
    if (partner.expected != lost) begin
      fail($sformatf("%s: partner expects %0d, not %0d", label, partner.expected, lost));
    end

    if (corner) begin
      ack_cycle = decision_from(cycle + 8 + timer_lag) - timer_lag;
      expiry = ack_cycle + timer_lag;
    end else begin
      ack_cycle = decision_from(cycle + 8) + offset;
    end
    partner_shot(ack_cycle);
    if (shot_flit[1:0] != 2'(NOP) || shot_flit[3:2] != 2'(ACK) || int'(shot_flit[15:6]) != first) begin
      fail($sformatf("%s: partner flit header %04h, expected a NOP with ACK %0d", label, shot_flit[15:0], first));
    end

    // an io flit whose first beat is taken two cycles before the expiry, so it is eligible in that decision
    // and in no earlier one
    if (corner) begin
      first_beat_cycle[0] = -1;
      tx_from[0] = expiry - 2;
      tx_waiting[0] = 1;
      check_status("before the expiry", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    end

    wait_code(REPLAYED + lost, lost_decision, 1400, replay_decision);
    last = replay_decision + 16;
    wait_slot(last);
    show_slots(label, lost_decision, last);
    if (replay_decision < 0) begin
      lose_first = -1;
      return;
    end

    if (corner) begin
      $display("INFO %s: replay timer expiry in cycle %0d, a decision cycle (slot phase %0d)", label, expiry,
               (expiry - slot_base) % 4);
      if ((expiry - slot_base) % 4 != 0) begin
        fail($sformatf("%s: expiry cycle %0d is no decision cycle", label, expiry));
      end
      if (first_beat_cycle[0] != expiry - 2) begin
        fail($sformatf("%s: io first beat taken in cycle %0d, not %0d", label, first_beat_cycle[0], expiry - 2));
      end
      for (longint decision = lost_decision + 4; decision <= expiry; decision += 4) begin
        expect_slot(label, decision, SLOT_NOP);
      end
      expect_slot(label, expiry + 4, REPLAYED + lost);
      expect_slot(label, expiry + 8, (lost + 1) & 1023);
      for (longint decision = expiry + 12; decision <= last; decision += 4) begin
        expect_slot(label, decision, SLOT_NOP);
      end
    end else begin
      for (longint decision = lost_decision + 4; decision <= last; decision += 4) begin
        expect_slot(label, decision, decision == replay_decision ? REPLAYED + lost : SLOT_NOP);
      end
    end
    lose_first = -1;
    quiesce();
  endtask

  task automatic run_timer_decision();
    longint ack_cycle;
    longint replay_decision;
    longint low = -1000000;
    longint high = 1000000;
    bring_up();

    // the replay starts at the first decision after the expiry, at every phase, so each phase bounds the lag
    for (int offset = 0; offset < 4; offset++) begin
      timer_trial(offset, 1'b0, ack_cycle, replay_decision);
      if (errors != 0) begin
        return;
      end
      if (replay_decision - 4 - ack_cycle > low) begin
        low = replay_decision - 4 - ack_cycle;
      end
      if (replay_decision - 1 - ack_cycle < high) begin
        high = replay_decision - 1 - ack_cycle;
      end
    end
    $display("INFO timer lag from the partner flit with the last ACK to the expiry: %0d to %0d cycles", low, high);
    if (low != high || low < TIMER_LIMIT + 4 || low > TIMER_LIMIT + 40) begin
      fail($sformatf("the four phases give a timer lag of %0d to %0d cycles, not one value", low, high));
      return;
    end
    timer_lag = int'(low);

    timer_trial(0, 1'b1, ack_cycle, replay_decision);
    check_partner();
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    check_counters(5);
  endtask

  // io target, answered by the partner at once
  task automatic io_target(input int state);
    apb_write(REG_VLSM_TARGET, {25'd0, 3'(VLSM_ACTIVE), 1'b0, 3'(state)});
    partner_auto = 1'b1;
    for (int count = 0; partner.state[0] != state; count++) begin
      if (count == 600) begin
        fail($sformatf("partner io vLSM did not reach %0d", state));
        break;
      end
      @(posedge lclk);
    end
    quiesce();
  endtask

  // io in L1 with one io flit held at its ingress, and the design's request for Active on the wire
  task automatic request_active(input string label, output int request, output longint request_decision);
    tx_from[0] = 0;
    tx_waiting[0] = 1;
    request = dut_next;
    apb_write(REG_VLSM_TARGET, {25'd0, 3'(VLSM_ACTIVE), 1'b0, 3'(VLSM_ACTIVE)});
    wait_code(request, last_decision, 400, request_decision);
    if (slot_type[request_decision] != ALMP || last_almp != almp_message(ALMP_REQUEST, 0, VLSM_ACTIVE)) begin
      fail($sformatf("%s: flit %0d is not the io request for Active", label, request));
    end
    wait_cycles(8);
  endtask

  task automatic check_status_shot(input string label);
    if (shot_flit[1:0] != 2'(ALMP) || shot_flit[16 +: 24] != almp_message(ALMP_STATUS, 0, VLSM_ACTIVE)) begin
      fail($sformatf("%s: partner flit is not the status io Active (header %04h)", label, shot_flit[15:0]));
    end
  endtask

  // with no replay the state moves at the end of the match cycle, and the held io flit goes at the next decision
  task automatic status_trial(input int offset, output longint status_cycle, output longint grant_decision);
    int request;
    longint request_decision;
    string label = $sformatf("status phase %0d", offset);
    request_active(label, request, request_decision);
    status_cycle = decision_from(cycle + 8) + offset;
    partner_shot(status_cycle);
    check_status_shot(label);
    wait_code((request + 1) & 1023, request_decision, 200, grant_decision);
    show_slots(label, request_decision, grant_decision + 4);
    for (longint decision = request_decision + 4; decision < grant_decision; decision += 4) begin
      expect_slot(label, decision, SLOT_NOP);
    end
    io_target(VLSM_L1);
  endtask

  // the io request reaches the partner, then a window of cache/mem flits is lost, so the replay timer resends
  // the request and the window. The partner's status for Active is matched shift cycles after the decision
  // that grants the last replayed flit.
  task automatic status_replay_trial(input int shift);
    longint grant_decision;
    int request;
    longint request_decision;
    longint replay_decision;
    longint last_replay;
    longint status_match;
    int expected_next;
    string label = $sformatf("status at replay end, shift %0d", shift);

    request_active(label, request, request_decision);
    lose_first = (request + 1) & 1023;
    lose_last = (request + WINDOW) & 1023;
    tx_from[1] = 0;
    tx_waiting[1] = WINDOW;
    check_status({label, ", before the status"}, VLSM_L1, VLSM_ACTIVE, 1'b0);

    // 1024 counted cycles from the request, outstanding from two cycles after its decision
    wait_code(REPLAYED + request, request_decision, 1400, replay_decision);
    if (replay_decision < 0) begin
      lose_first = -1;
      return;
    end
    if (replay_decision != decision_from(request_decision + 2 + TIMER_LIMIT)) begin
      fail($sformatf("%s: replay decided in cycle %0d, expected %0d", label, replay_decision,
                     decision_from(request_decision + 2 + TIMER_LIMIT)));
    end
    last_replay = replay_decision + 4 * WINDOW;
    status_match = last_replay + shift;
    partner_shot(status_match - status_lag);
    check_status_shot(label);
    $display("INFO %s: status matched in cycle %0d, the replay ends with the grant in decision cycle %0d", label,
             status_match, last_replay);

    // the move at the end of the first cycle without a replay makes io eligible at the next decision
    grant_decision = shift < 4 ? last_replay + 4 : last_replay + 8;
    wait_slot(grant_decision + 8);
    show_slots(label, request_decision, grant_decision + 8);
    expected_next = (request + 1) & 1023;
    for (longint decision = request_decision + 4; decision < replay_decision; decision += 4) begin
      if (slot_code[decision] == expected_next) begin
        expected_next = (expected_next + 1) & 1023;
      end else begin
        expect_slot(label, decision, SLOT_NOP);
      end
    end
    if (expected_next != ((request + WINDOW + 1) & 1023)) begin
      fail($sformatf("%s: the window ended before flit %0d", label, (request + WINDOW) & 1023));
    end
    for (int index = 0; index <= WINDOW; index++) begin
      expect_slot(label, replay_decision + 4 * index, REPLAYED + ((request + index) & 1023));
    end
    for (longint decision = last_replay + 4; decision <= grant_decision + 8; decision += 4) begin
      expect_slot(label, decision, decision == grant_decision ? (request + WINDOW + 1) & 1023 : SLOT_NOP);
    end
    lose_first = -1;
    quiesce();
    check_status({label, ", after the replay"}, VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
  endtask

  task automatic run_status_replay_end();
    int shifts [5] = '{0, -1, 1, 3, 4};
    longint status_cycle;
    longint grant_decision;
    longint low = -1000000;
    longint high = 1000000;
    bring_up();
    io_target(VLSM_L1);
    check_status("io in L1", VLSM_L1, VLSM_ACTIVE, 1'b0);

    // the held io flit goes at the first decision after the match cycle, so each phase bounds the lag
    for (int offset = 0; offset < 4; offset++) begin
      status_trial(offset, status_cycle, grant_decision);
      if (errors != 0) begin
        return;
      end
      if (grant_decision - 4 - status_cycle > low) begin
        low = grant_decision - 4 - status_cycle;
      end
      if (grant_decision - 1 - status_cycle < high) begin
        high = grant_decision - 1 - status_cycle;
      end
    end
    $display("INFO status lag from the partner flit to the match: %0d to %0d cycles", low, high);
    if (low != high || low < 4 || low > 40) begin
      fail($sformatf("the four phases give a status lag of %0d to %0d cycles, not one value", low, high));
      return;
    end
    status_lag = int'(low);

    // the corner first, then its neighbours. Shifts 3 and 4 put the match on either side of the decision after
    // the replay, which confirms the lag under the same traffic.
    foreach (shifts[index]) begin
      status_replay_trial(shifts[index]);
      if (errors != 0) begin
        return;
      end
      if (index < $size(shifts) - 1) begin
        io_target(VLSM_L1);
      end
    end
    check_partner();
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    check_counters($size(shifts));
  endtask

  // the design asks for cm L2 and its request and a window of cm flits are resent by the replay timer. In the
  // replay the partner sends its status for L2, moving to L2, and then its request for Reset, which is legal from
  // L2 and must be answered once the held status has been applied.
  task automatic run_status_request_held();
    string label = "held status";
    int request;
    longint request_decision;
    longint replay_decision;
    longint last_replay;
    longint answer_decision = -1;
    string pending;
    logic [31:0] value;
    bring_up();

    request = dut_next;
    apb_write(REG_VLSM_TARGET, {25'd0, 3'(VLSM_L2), 1'b0, 3'(VLSM_ACTIVE)});
    wait_code(request, last_decision, 400, request_decision);
    if (slot_type[request_decision] != ALMP || last_almp != almp_message(ALMP_REQUEST, 1, VLSM_L2)) begin
      fail($sformatf("%s: flit %0d is not the cm request for L2", label, request));
    end
    tx_from[1] = 0;
    tx_waiting[1] = HELD_WINDOW;

    wait_code(REPLAYED + request, request_decision, 1400, replay_decision);
    if (replay_decision < 0) begin
      return;
    end
    if (replay_decision != decision_from(request_decision + 2 + TIMER_LIMIT)) begin
      fail($sformatf("%s: replay decided in cycle %0d, expected %0d", label, replay_decision,
                     decision_from(request_decision + 2 + TIMER_LIMIT)));
    end
    last_replay = replay_decision + 4 * HELD_WINDOW;

    // partner status and request, design target
    target_written = 1'b0;
    fork
      begin
        apb_write(REG_VLSM_TARGET, {25'd0, 3'(VLSM_RESET), 1'b0, 3'(VLSM_ACTIVE)});
        target_written = 1'b1;
        target_cycle = cycle;
      end
    join_none
    partner.target[1] = VLSM_RESET;
    partner_shot(replay_decision + 12);
    if (shot_flit[1:0] != 2'(ALMP) || shot_flit[16 +: 24] != almp_message(ALMP_STATUS, 1, VLSM_L2)) begin
      fail($sformatf("%s: partner flit is not the status cm L2 (header %04h)", label, shot_flit[15:0]));
    end
    partner_shot(replay_decision + 16);
    if (shot_flit[1:0] != 2'(ALMP) || shot_flit[16 +: 24] != almp_message(ALMP_REQUEST, 1, VLSM_RESET)) begin
      fail($sformatf("%s: partner flit is not the request cm Reset (header %04h)", label, shot_flit[15:0]));
    end
    wait (target_written);
    $display("INFO %s: partner status and request start in cycles %0d and %0d, VLSM_TARGET written by cycle %0d",
             label, replay_decision + 12, replay_decision + 16, target_cycle);
    $display("INFO %s: replay decided in cycles %0d to %0d", label, replay_decision, last_replay);
    quiesce();
    show_slots(label, last_replay, last_decision);

    for (longint decision = last_replay + 4; decision <= last_decision; decision += 4) begin
      if (!slot_almp.exists(decision)) begin
        continue;
      end
      if (slot_almp[decision] == almp_message(ALMP_STATUS, 1, VLSM_RESET) && answer_decision < 0) begin
        answer_decision = decision;
      end else if (slot_almp[decision] == almp_message(ALMP_REQUEST, 1, VLSM_RESET)) begin
        fail($sformatf("%s: design sent its own request cm Reset in decision cycle %0d", label, decision));
      end
    end
    if (answer_decision < 0) begin
      fail($sformatf("%s: no status cm Reset from the design after the replay", label));
    end
    if (partner.state[1] != VLSM_RESET || partner.pending[1] >= 0) begin
      pending = partner.pending[1] < 0 ? "nothing" : $sformatf("state %0d", partner.pending[1]);
      fail($sformatf("%s: partner cm vLSM in state %0d with %s pending, expected Reset with nothing pending", label,
                     partner.state[1], pending));
    end
    settle_snapshot();
    apb_read(REG_ALMP_ERRORS, value);
    if (value != 0) begin
      fail($sformatf("%s: ALMP_ERRORS reads %0d, expected 0", label, value));
    end
    check_status(label, VLSM_ACTIVE, VLSM_RESET, 1'b0);
    check_partner();
    check_counter(REG_CRC_ERRORS, "CRC_ERRORS", 0);
    check_counter(REG_SEQ_ERRORS, "SEQ_ERRORS", 0);
    check_counter(REG_DROPS, "DROPS", 0);
    check_counter(REG_REPLAYS, "REPLAYS", 1);
  endtask

  // an io flit corrupted on the wire is naked by the partner and replayed at the first decision after the design
  // takes the NAK, so each phase bounds the lag from the partner flit to that cycle
  task automatic nak_lag_trial(input int offset, output longint start, output longint replay_decision);
    int naked = dut_next;
    longint sent_decision;
    string label = $sformatf("nak phase %0d", offset);

    corrupt_code = naked;
    tx_from[0] = 0;
    tx_waiting[0] = 1;
    wait_code(naked, last_decision, 200, sent_decision);
    if (!partner.nak_request || partner.expected != naked) begin
      fail($sformatf("%s: partner has no nak of %0d", label, naked));
    end
    start = decision_from(cycle + 8) + offset;
    partner_shot(start);
    if (shot_flit[1:0] != 2'(NOP) || shot_flit[3:2] != 2'(NAK) || int'(shot_flit[15:6]) != naked) begin
      fail($sformatf("%s: partner flit header %04h, expected a NOP with NAK %0d", label, shot_flit[15:0], naked));
    end
    wait_code(REPLAYED + naked, sent_decision, 200, replay_decision);
    show_slots(label, sent_decision, replay_decision);
    quiesce();
  endtask

  // the silent partner takes a window of io flits, which the replay timer resends. An io flit of the partner is
  // taken during the replay, so the design owes an ACK and the first new flit after the replay carries an implicit
  // number. The first replayed flit is corrupted on the wire, and the partner's NAK of the new flit is taken offset
  // cycles after the cycle in which that flit takes its number.
  task automatic nak_number_trial(input int offset);
    int first = dut_next;
    int fresh = (dut_next + NAK_WINDOW) & 1023;
    int seq_errors = partner.seq_errors;
    longint first_decision;
    longint replay_decision;
    longint fresh_decision;
    longint nak_cycle;
    longint answer = -1;
    string label = $sformatf("nak on number, offset %0d", offset);

    tx_from[0] = 0;
    tx_waiting[0] = NAK_WINDOW;
    wait_code(first, last_decision, 200, first_decision);
    replay_decision = decision_from(first_decision + 2 + TIMER_LIMIT);
    fresh_decision = replay_decision + 4 * NAK_WINDOW;
    nak_cycle = fresh_decision + 1 + offset;
    for (int count = 0; tx_waiting[0] != 0 || tx_beat[0] >= 0; count++) begin
      if (count == 200) begin
        fail($sformatf("%s: io window not taken", label));
        break;
      end
      @(posedge lclk);
    end

    // two io flits wait at the ingress through the replay
    tx_from[0] = replay_decision;
    tx_waiting[0] = 2;
    corrupt_code = REPLAYED + first;

    partner_want = IO;
    partner_shot(replay_decision + 4 - nak_lag);
    partner_want = NOP;
    if (shot_flit[1:0] != 2'(IO)) begin
      fail($sformatf("%s: partner flit header %04h, expected an io flit", label, shot_flit[15:0]));
    end
    partner_shot(nak_cycle - nak_lag);
    if (shot_flit[1:0] != 2'(NOP) || shot_flit[3:2] != 2'(NAK) || int'(shot_flit[15:6]) != fresh) begin
      fail($sformatf("%s: partner flit header %04h, expected a NOP with NAK %0d", label, shot_flit[15:0], fresh));
    end

    wait_slot(fresh_decision + 16);
    show_slots(label, first_decision, fresh_decision + 16);
    for (int index = 0; index < NAK_WINDOW; index++) begin
      expect_slot(label, replay_decision + 4 * index, REPLAYED + ((first + index) & 1023));
    end
    expect_slot(label, fresh_decision, fresh);

    // a NAK taken up to the decision cycle leaves nothing to resend and the new flit carries its number
    if (nak_cycle <= fresh_decision) begin
      if (slot_header[fresh_decision][3:2] != 2'(SEQ)) begin
        fail($sformatf("%s: flit %0d has header %04h, expected SEQ", label, fresh, slot_header[fresh_decision]));
      end
      expect_slot(label, fresh_decision + 4, (fresh + 1) & 1023);
    end else begin
      if (slot_header[fresh_decision][3:2] != 2'(ACK)) begin
        fail($sformatf("%s: flit %0d has header %04h, expected ACK", label, fresh, slot_header[fresh_decision]));
      end
      for (longint decision = fresh_decision + 4; decision <= fresh_decision + 16; decision += 4) begin
        if (slot_code[decision] != SLOT_NOP) begin
          answer = decision;
          break;
        end
      end
      if (answer < 0) begin
        fail($sformatf("%s: only NOPs after the nak", label));
      end else if (slot_code[answer] != REPLAYED + fresh) begin
        fail($sformatf("%s: slot decided in cycle %0d carries %s, expected replay %0d", label, answer,
                       slot_text(slot_code[answer]), fresh));
      end else begin
        // the replay waits one slot for the replay-buffer write of the new flit
        expect_slot(label, fresh_decision + 4, SLOT_NOP);
        expect_slot(label, fresh_decision + 8, REPLAYED + fresh);
        expect_slot(label, fresh_decision + 12, (fresh + 1) & 1023);
      end
    end

    quiesce();
    if (partner.seq_errors != seq_errors) begin
      fail($sformatf("%s: partner counted %0d sequence errors, expected 0", label, partner.seq_errors - seq_errors));
    end
  endtask

  task automatic run_nak_on_number();
    int offsets [5] = '{0, -1, 1, 2, 3};
    int replays = 0;
    longint start;
    longint replay_decision;
    longint low = -1000000;
    longint high = 1000000;
    bring_up();

    for (int offset = 0; offset < 4; offset++) begin
      nak_lag_trial(offset, start, replay_decision);
      if (errors != 0) begin
        return;
      end
      if (replay_decision - 4 - start > low) begin
        low = replay_decision - 4 - start;
      end
      if (replay_decision - 1 - start < high) begin
        high = replay_decision - 1 - start;
      end
    end
    $display("INFO nak lag from the partner flit to the cycle in which the design takes it: %0d to %0d cycles", low,
             high);
    if (low != high || low < 4 || low > 40) begin
      fail($sformatf("the four phases give a nak lag of %0d to %0d cycles, not one value", low, high));
      return;
    end
    nak_lag = int'(low);

    // the corner first
    foreach (offsets[index]) begin
      nak_number_trial(offsets[index]);
      if (errors != 0) begin
        return;
      end
      replays += offsets[index] >= 0 ? 2 : 1;
    end
    check_partner();
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    check_counters(4 + replays);
  endtask

  // the partner streams io flits up to the wrap of its numbering, and the last of them wait in the elastic buffer
  // behind the stalled io port when phy_link_up drops for length cycles. The partner starts again from 0 at the
  // next link-up, and what the design delivers from then on must be tagged with the new link-up.
  task automatic link_down_trial(input int length);
    string label = $sformatf("short link-down, %0d cycles", length);
    rx_label = label;

    partner_want = IO;
    partner_auto = 1'b1;
    for (int count = 0; partner.next_seq != 1024 - STALLED + 1; count++) begin
      if (count == 6000) begin
        fail($sformatf("%s: partner did not reach sequence number %0d", label, 1024 - STALLED + 1));
        return;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b0;
    wait_cycles(40);

    // stalled flits, the last with SEQ 0
    @(negedge lclk);
    rx_ready[0] = 1'b0;
    partner_auto = 1'b1;
    for (int count = 0; partner.next_seq != 1; count++) begin
      if (count == 200) begin
        fail($sformatf("%s: partner did not wrap", label));
        return;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b0;
    partner_want = NOP;
    if (partner_flit[3:2] != 2'(SEQ) || partner_flit[15:6] != 10'd0) begin
      fail($sformatf("%s: last partner flit has header %04h, expected SEQ 0", label, partner_flit[15:0]));
    end
    wait_cycles(16);
    $display("INFO %s: %0d of %0d io flits of link-up %0d delivered when the link drops", label, rx_taken[0],
             rx_expect[0].size(), link_epoch);

    @(negedge lclk);
    phy_link_up = 1'b0;
    rx_ready[0] = 1'b1;
    repeat (length) @(negedge lclk);
    link_rise();

    for (int count = 0; !monitor_up; count++) begin
      if (count == 400) begin
        fail($sformatf("%s: no flit after phy_link_up", label));
        return;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b1;
    for (int count = 0; !(partner.state[0] == VLSM_ACTIVE && partner.state[1] == VLSM_ACTIVE); count++) begin
      if (count == 600) begin
        fail($sformatf("%s: partner vLSMs did not reach Active", label));
        return;
      end
      @(posedge lclk);
    end
    quiesce();

    // fresh payload
    partner_want = IO;
    partner_auto = 1'b1;
    for (int count = 0; rx_expect[0].size() < 8; count++) begin
      if (count == 400) begin
        fail($sformatf("%s: partner sent no io flits", label));
        break;
      end
      @(posedge lclk);
    end
    partner_want = NOP;
    quiesce();
    if (rx_taken[0] != rx_expect[0].size()) begin
      fail($sformatf("%s: %0d of %0d io flits of link-up %0d delivered", label, rx_taken[0], rx_expect[0].size(),
                     link_epoch));
    end
    check_partner();
    check_status(label, VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
    check_counters(0);
  endtask

  task automatic run_short_link_down();
    int lengths [3] = '{20, 5, 40};
    bring_up();
    foreach (lengths[index]) begin
      link_down_trial(lengths[index]);
      if (errors != 0) begin
        return;
      end
    end
  endtask

  // phy_link_up low in cycles from to from + length - 1
  task automatic drop_link(input longint from, input int length);
    do begin
      @(negedge lclk);
    end while (cycle < from - 1);
    if (cycle != from - 1) begin
      fail($sformatf("%s: link-down for cycle %0d placed in cycle %0d", trial_label, from, cycle + 1));
    end
    phy_link_up = 1'b0;
    repeat (length) @(negedge lclk);
    link_rise();
  endtask

  task automatic relink(input string label);
    for (int count = 0; !monitor_up; count++) begin
      if (count == 400) begin
        fail($sformatf("%s: no flit after phy_link_up", label));
        return;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b1;
    for (int count = 0; !(partner.state[0] == VLSM_ACTIVE && partner.state[1] == VLSM_ACTIVE); count++) begin
      if (count == 600) begin
        fail($sformatf("%s: partner vLSMs did not reach Active", label));
        return;
      end
      @(posedge lclk);
    end
    quiesce();
  endtask

  // io flits of the new link-up, every one of which must arrive. Flits of earlier link-ups still awaited were
  // lost with them.
  task automatic fresh_flits(input string label, input int count);
    int first = payloads_sent;
    partner_want = IO;
    partner_auto = 1'b1;
    for (int cycles = 0; payloads_sent - first < count; cycles++) begin
      if (cycles == 400) begin
        fail($sformatf("%s: partner sent no io flits", label));
        break;
      end
      @(posedge lclk);
    end
    partner_want = NOP;
    quiesce();
    for (int channel = 0; channel < 2; channel++) begin
      foreach (payload_order[channel][index]) begin
        if (payload_order[channel][index] / 65536 == link_epoch) begin
          fail($sformatf("%s: %s never delivered", label, flit_name(payload_order[channel][index])));
        end
      end
      payload_order[channel].delete();
    end
  endtask

  // the partner streams io flits up to the wrap of its numbering and begins the next one, with explicit SEQ 0,
  // so that the design would take it as the first flit of a link-up. phy_link_up drops for length cycles from
  // offset cycles after the cycle with that beat 0, and the PHY delivers the other three beats in the next cycles.
  task automatic mid_flit_trial(input int offset, input int length);
    string label = $sformatf("mid-flit link-down, offset %0d, %0d cycles", offset, length);
    longint start;
    trial_label = label;

    partner_want = IO;
    partner_auto = 1'b1;
    for (int count = 0; partner.next_seq != 0; count++) begin
      if (count == 6000) begin
        fail($sformatf("%s: partner did not wrap", label));
        return;
      end
      @(posedge lclk);
    end
    partner_auto = 1'b0;
    wait_cycles(40);

    // beat 0 is seen in cycle start + 1
    start = cycle + 8;
    banned_start = start + 1;
    first_epoch = link_epoch + 1;
    first_pending = 1'b1;
    shot_anytime = 1'b1;
    fork
      begin
        partner_shot(start);
        banned_key = 65536 * int'(shot_flit[16 +: 16]) + int'(shot_flit[32 +: 16]);
      end
      drop_link(start + 1 + offset, length);
    join
    shot_anytime = 1'b0;
    partner_want = NOP;
    if (shot_flit[1:0] != 2'(IO) || shot_flit[3:2] != 2'(SEQ) || shot_flit[15:6] != 10'd0) begin
      fail($sformatf("%s: partner flit header %04h, expected an io flit with SEQ 0", label, shot_flit[15:0]));
    end

    relink(label);
    fresh_flits(label, 8);
    if (first_pending) begin
      fail($sformatf("%s: no flit delivered after the link-down", label));
    end
    banned_key = -1;
    first_pending = 1'b0;
  endtask

  task automatic run_link_down_mid_flit();
    int offsets [9] = '{0, -1, 1, 2, 3, 0, 1, 2, 3};
    int lengths [9] = '{2, 2, 2, 2, 2, 1, 1, 1, 1};
    beats_checked = 1'b1;
    bring_up();
    foreach (offsets[index]) begin
      mid_flit_trial(offsets[index], lengths[index]);
      if (errors != 0) begin
        return;
      end
    end
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
  endtask

  // a single io flit on its way to ll_io_rx, which is ready, when phy_link_up drops for length cycles from offset
  // cycles after the cycle in which its beat 0 is delivered without a link-down
  task automatic egress_trial(input int offset, input int length, input int lag);
    string label = $sformatf("egress link-down, offset %0d, %0d cycles", offset, length);
    longint start = cycle + 8;
    trial_label = label;
    traced_beats = 0;
    partner_want = IO;
    fork
      begin
        partner_shot(start);
        traced_key = 65536 * int'(shot_flit[16 +: 16]) + int'(shot_flit[32 +: 16]);
      end
      drop_link(start + lag + offset, length);
    join
    partner_want = NOP;
    if (shot_flit[1:0] != 2'(IO)) begin
      fail($sformatf("%s: partner flit header %04h, expected an io flit", label, shot_flit[15:0]));
    end

    relink(label);
    if (traced_beats == 0) begin
      $display("INFO %s: no beat of the flit delivered", label);
    end else begin
      $display("INFO %s: beats 0 to %0d of the flit delivered in cycles %0d to %0d", label, traced_beats - 1,
               traced_first, traced_last);
    end
    fresh_flits(label, 4);
    traced_key = -1;
  endtask

  task automatic run_link_down_egress();
    int lag;
    longint start;
    beats_checked = 1'b1;
    bring_up();

    // from the partner's beat 0 to its delivery on ll_io_rx
    trial_label = "egress lag";
    traced_beats = 0;
    partner_want = IO;
    start = cycle + 8;
    partner_shot(start);
    partner_want = NOP;
    traced_key = 65536 * int'(shot_flit[16 +: 16]) + int'(shot_flit[32 +: 16]);
    quiesce();
    lag = int'(traced_first - start);
    $display("INFO egress lag from the partner's beat 0 to ll_io_rx: %0d cycles", lag);
    if (traced_beats != 4 || lag < 5 || lag > 60) begin
      fail($sformatf("egress lag: %0d beats delivered, the first %0d cycles after the partner's", traced_beats, lag));
      return;
    end

    // from the cycle after the partner's beat 3 on. Two-cycle link-downs come first, because a one-cycle
    // link-down also disturbs the transmit slots, which the monitor reports first.
    for (int length = 2; length >= 1; length--) begin
      for (int offset = 5 - lag; offset <= 3; offset++) begin
        egress_trial(offset, length, lag);
        if (errors != 0) begin
          return;
        end
      end
    end
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
  endtask

  // both link layers stream flits while phy_link_up drops for length cycles from the given cycle of a slot
  task automatic transmit_trial(input int phase, input int length);
    string label = $sformatf("transmit link-down, slot phase %0d, %0d cycles", phase, length);
    longint from;
    trial_label = label;
    tx_from = '{0, 0};
    tx_waiting = '{12, 12};
    wait_cycles(24);
    from = cycle + 4;
    while ((from - slot_base) % 4 != phase) begin
      from++;
    end
    drop_link(from, length);
    tx_waiting = '{0, 0};
    relink(label);

    // what is offered in the new link-up goes out
    tx_waiting = '{4, 4};
    quiesce();
    for (int channel = 0; channel < 2; channel++) begin
      if (tx_sent[channel] != tx_flits[channel].size() || partner_taken[channel] != tx_flits[channel].size()) begin
        fail($sformatf("%s: channel %0d sent %0d and the partner took %0d of %0d flits", label, channel,
                       tx_sent[channel], partner_taken[channel], tx_flits[channel].size()));
      end
    end
  endtask

  task automatic run_link_down_transmit();
    slots_checked = 1'b1;
    tx_gaps = 1'b1;
    bring_up();
    for (int length = 1; length <= 2; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        transmit_trial(phase, length);
        if (errors != 0) begin
          return;
        end
      end
    end
    if (partner.seq_errors != 0 || partner.crc_errors != 0) begin
      fail($sformatf("partner counted %0d sequence and %0d CRC errors, expected 0", partner.seq_errors,
                     partner.crc_errors));
    end
    check_status("at the end", VLSM_ACTIVE, VLSM_ACTIVE, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(60000.0 * period_ns);
        fail("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "timer_decision": run_timer_decision();
      "status_replay_end": run_status_replay_end();
      "status_request_held": run_status_request_held();
      "nak_on_number": run_nak_on_number();
      "short_link_down": run_short_link_down();
      "link_down_mid_flit": run_link_down_mid_flit();
      "link_down_egress": run_link_down_egress();
      "link_down_transmit": run_link_down_transmit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO run %s: %0d cycles, %0d new flits, %0d lost on the wire, partner %0d sequence errors",
             test_name, cycle, dut_next, lost_flits, partner.seq_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
