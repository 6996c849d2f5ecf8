// -----------------------------------------------------------------------------
// sack_tb.sv : self-checking testbench of the scoreboard
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sack_tb;

  import sack_reference::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         rng_valid;
  logic [63:0]  rng_data;
  logic         rng_ready;
  logic         ack_valid;
  logic [319:0] ack_data;
  logic         ack_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  sack dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rng_valid (rng_valid),
    .rng_data  (rng_data),
    .rng_ready (rng_ready),
    .ack_valid (ack_valid),
    .ack_data  (ack_data),
    .ack_ready (ack_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Pins set by the bench class
  // ===========================================================================

  // The simulator (Verilator 5.046) does not see a write from a class method
  // when it schedules combinational logic, so logic fed only by such a pin and
  // by a value set at time zero is never evaluated again. The class therefore
  // sets these drive values, and a nonblocking copy moves each to its pin in
  // the same time step.
  logic         drive_rst_n;
  logic         drive_reg_rst_n;
  logic         drive_reg_req;
  logic         drive_reg_we;
  logic [7:0]   drive_reg_addr;
  logic [31:0]  drive_reg_wdata;

  always @(drive_rst_n)     rst_n     <= drive_rst_n;
  always @(drive_reg_rst_n) reg_rst_n <= drive_reg_rst_n;
  always @(drive_reg_req)   reg_req   <= drive_reg_req;
  always @(drive_reg_we)    reg_we    <= drive_reg_we;
  always @(drive_reg_addr)  reg_addr  <= drive_reg_addr;
  always @(drive_reg_wdata) reg_wdata <= drive_reg_wdata;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [7:0] CONTROL     = 8'h00;
  localparam bit [7:0] STATUS      = 8'h01;
  localparam bit [7:0] CONNECTION  = 8'h02;
  localparam bit [7:0] BASE        = 8'h03;
  localparam bit [7:0] COMMAND     = 8'h04;
  localparam bit [7:0] READ_ACK    = 8'h08;
  localparam bit [7:0] READ_COUNT0 = 8'h09;
  localparam bit [7:0] RANGES      = 8'h10;
  localparam bit [7:0] ACKS        = 8'h11;
  localparam bit [7:0] MALFORMED   = 8'h12;
  localparam bit [7:0] STALLS      = 8'h13;

  localparam bit [1:0] CMD_NONE       = 2'd0;
  localparam bit [1:0] CMD_INITIALISE = 2'd1;
  localparam bit [1:0] CMD_READ       = 2'd2;
  localparam bit [1:0] CMD_SPARE      = 2'd3;

  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE  = 3.7;
  localparam int  LATENCY    = 8;
  localparam int  LATENCY_LIMIT = 12;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  real          period_ns;
  string        test_name;
  int unsigned  seed;
  bit           configured;
  logic [399:0] vector [0:8191];

  // ===========================================================================
  // Bench
  // ===========================================================================

  class sack_bench;

    // Stream pins as the next drive phase sets them, copied to the pins by
    // the module's own drive process
    bit        drive_valid;
    bit [63:0] drive_data;
    bit        drive_ready;
    bit        drive_test_mode;

    // =======================================================================
    // Run state and random numbers
    // =======================================================================

    bit          failed;
    bit [63:0]   random_state;
    realtime     watchdog_ns;
    longint      cycle;

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      return (n == 0) ? 0 : random32() % n;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function void fail(string text);
      if (!failed)
        $display("BENCH FAIL: %s [test %s, %0.3f ns, clk cycle %0d]", text, test_name, $realtime, cycle);
      failed = 1;
      $finish;
    endfunction

    function string range_text(bit [63:0] d);
      range_t r = unpack_range(d);
      if (malformed(r.length))
        return $sformatf("conn %0d first %0d length %0d (malformed)", r.conn, r.first, r.length);
      return $sformatf("conn %0d [%0d, %0d)", r.conn, r.first, r.first + 32'(r.length));
    endfunction

    // =======================================================================
    // Scoreboard state
    // =======================================================================

    typedef enum bit [1:0] {EV_RANGE, EV_OPEN, EV_CLOSE} event_kind_t;

    typedef struct {
      event_kind_t kind;
      bit [63:0]   data;
      longint      cycle;
      int          number;
      bit [1:0]    command;
      bit [6:0]    conn;
      bit [31:0]   base;
      int          id;
      bit          optional;
      bit          has_expect;
      bit [319:0]  expected;
      int          line;
    } event_t;

    // One candidate state of a connection. A command that meets ranges of its
    // own connection may fall between any two of them, so every possible order
    // is kept until the ACKs and READ results leave one.
    typedef struct {
      conn_state_t st;
      bit          pending;
      bit          has_snap;
      bit [31:0]   snap [5];
      int          split;
      bit [25:0]   retire;
      bit [25:0]   origin;
      int          written;
      bit          unwritten;
      string       write_note;
    } hyp_t;

    event_t      events [$];
    hyp_t        hyps [CONNECTIONS][$];
    int          outstanding;
    int          range_number;

    bit          window_open;
    bit [6:0]    window_conn;
    bit [1:0]    window_command;
    bit [31:0]   window_base;
    int          command_id;
    int          closed_id;
    int          last_split;

    bit [31:0]   n_ranges;
    bit [31:0]   n_acks;
    bit [31:0]   n_malformed;
    bit [31:0]   n_stalls;
    bit [31:0]   history [4][256];
    longint      ranges_total;
    longint      acks_total;
    longint      max_latency;
    bit          strict_latency;
    bit [319:0]  ack_log [$];
    longint      take_log [$];
    int          vector_notes;

    // shadows of the core registers
    bit          shadow_enable;
    bit [6:0]    shadow_connection;
    bit [31:0]   shadow_base;
    bit          enable_allowed;
    bit          enable_in_flight;
    int          core_resets;

    // Whether some cycle since the last request had no range in flight, or one
    bit          gap_seen;
    bit          flight_seen;
    bit          read_gap_seen;
    bit          read_flight_seen;

    function hyp_t fresh_hyp();
      hyp_t h;
      h.st       = swept();
      h.pending  = 0;
      h.has_snap = 0;
      for (int i = 0; i < 5; i++) h.snap[i] = '0;
      h.split    = -1;
      h.retire   = 0;
      h.origin   = 0;
      h.written  = 0;
      h.unwritten  = 0;
      h.write_note = "";
      return h;
    endfunction

    function void clear_model();
      clear_writes();
      events.delete();
      for (int c = 0; c < CONNECTIONS; c++) begin
        hyps[c].delete();
        hyps[c].push_back(fresh_hyp());
      end
      outstanding       = 0;
      window_open       = 0;
      n_ranges          = 0;
      n_acks            = 0;
      n_malformed       = 0;
      n_stalls          = 0;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 256; i++) history[k][i] = 0;
      shadow_enable     = 0;
      shadow_connection = 0;
      shadow_base       = 0;
      enable_allowed    = enable_in_flight;
    endfunction

    function conn_state_t model_state(bit [6:0] c);
      return hyps[c][0].st;
    endfunction

    // -----------------------------------------------------------------------
    // Commands on the candidates
    // -----------------------------------------------------------------------

    function hyp_t apply_command(hyp_t h, bit [1:0] command, bit [31:0] base, int split);
      h = command_writes(h, command, base);
      if (command == CMD_INITIALISE)
        h.st = sack_reference::initialise(base);
      else begin
        h.has_snap = 1;
        h.snap[0]  = h.st.ack;
        for (int i = 0; i < 4; i++) h.snap[i + 1] = h.st.counter[i];
      end
      if (command == CMD_INITIALISE) h.split = split;
      h.pending = 0;
      return h;
    endfunction

    function bit same_hyp(hyp_t x, hyp_t y);
      if (x.pending != y.pending || x.has_snap != y.has_snap) return 0;
      if (x.retire != y.retire || x.written != y.written || x.unwritten != y.unwritten) return 0;
      if (BANKS != 16 && x.origin != y.origin) return 0;
      if (x.has_snap)
        for (int i = 0; i < 5; i++) if (x.snap[i] != y.snap[i]) return 0;
      return same_state(x.st, y.st);
    endfunction

    function void dedupe(int c);
      hyp_t kept [$];
      foreach (hyps[c][i]) begin
        bit seen = 0;
        foreach (kept[j]) if (!seen && same_hyp(kept[j], hyps[c][i])) seen = 1;
        if (!seen) kept.push_back(hyps[c][i]);
      end
      hyps[c] = kept;
      if (hyps[c].size() > 400)
        fail($sformatf("connection %0d has %0d candidate orders, the scoreboard cannot follow", c, hyps[c].size()));
    endfunction

    // Commands and ranges are taken in event order, so a command waits here
    // until every range ahead of it has its ACK.
    function void advance();
      while (events.size() > 0 && events[0].kind != EV_RANGE) begin
        event_t ev = events.pop_front();
        int     c  = ev.conn;
        case (ev.kind)
          EV_OPEN: begin
            window_open    = 1;
            window_conn    = ev.conn;
            window_command = ev.command;
            window_base    = ev.base;
            foreach (hyps[c][i]) hyps[c][i].pending = 1;
          end
          EV_CLOSE: begin
            hyp_t  grown [$];
            hyp_t  applied;
            string note;
            foreach (hyps[c][i]) begin
              if (hyps[c][i].pending) begin
                if (ev.optional) begin
                  hyp_t h = hyps[c][i];
                  h.pending = 0;
                  grown.push_back(h);
                end
                applied = apply_command(hyps[c][i], window_command, window_base, range_number);
                if (applied.unwritten) note = applied.write_note;
                else grown.push_back(applied);
              end else
                grown.push_back(hyps[c][i]);
            end
            if (grown.size() == 0) fail(note);
            else hyps[c] = grown;
            window_open = 0;
            dedupe(c);
            closed_id   = ev.id;
          end
          default: ;
        endcase
      end
    endfunction

    function void push_event(event_t ev);
      events.push_back(ev);
      advance();
    endfunction

    // -----------------------------------------------------------------------
    // ACK check
    // -----------------------------------------------------------------------

    function void check_range(event_t ev, bit [319:0] got);
      int         c = ev.data[45:39];
      hyp_t       trial [$];
      hyp_t       kept [$];
      bit [319:0] want;
      bit [319:0] first_want;
      bit         have_first = 0;

      foreach (hyps[c][i]) begin
        trial.push_back(hyps[c][i]);
        if (window_open && window_conn == c && hyps[c][i].pending)
          trial.push_back(apply_command(hyps[c][i], window_command, window_base, ev.number));
      end
      foreach (trial[i]) trial[i] = range_writes(trial[i], ev);

      foreach (trial[i]) begin
        hyp_t h = trial[i];
        h.st = process(trial[i].st, ev.data, want);
        if (!have_first) begin
          first_want = want;
          have_first = 1;
        end
        if (want == got) kept.push_back(h);
      end

      if (kept.size() > 0) begin
        hyp_t written [$];
        foreach (kept[i]) if (!kept[i].unwritten) written.push_back(kept[i]);
        if (written.size() == 0) begin
          fail(kept[0].write_note);
          return;
        end
        kept = written;
      end
      if (kept.size() == 0) begin
        string text;
        text = $sformatf("ACK mismatch for range #%0d %s taken at cycle %0d: %s; got {%s}, expected {%s}",
                         ev.number, range_text(ev.data), ev.cycle, ack_difference(got, first_want),
                         ack_text(got), ack_text(first_want));
        if (trial.size() > 1)
          text = {text, $sformatf(" (%0d candidate orders with a command in flight)", trial.size())};
        fail(text);
        return;
      end
      hyps[c] = kept;
      if (kept.size() > 1) dedupe(c);
    endfunction

    function void take_ack(bit [319:0] got);
      event_t ev;
      longint latency;
      advance();
      if (events.size() == 0) begin
        fail($sformatf("ACK transferred with no range outstanding: {%s}", ack_text(got)));
        return;
      end
      ev = events.pop_front();
      if (ev.has_expect) vector_writes(ev);
      outstanding--;
      n_acks++;
      acks_total++;
      latency = cycle - ev.cycle;
      if (latency > max_latency) max_latency = latency;
      if (strict_latency && latency != LATENCY)
        fail($sformatf("ACK of range #%0d %s transferred %0d cycles after the range, expected %0d with ack_ready high",
                       ev.number, range_text(ev.data), latency, LATENCY));
      note_range(ev, got);
      ack_log.push_back(got);
      if (ev.has_expect && got != ev.expected)
        fail($sformatf("vector line %0d, range %s: %s; got {%s}, file gives {%s}", ev.line, range_text(ev.data),
                       ack_difference(got, ev.expected), ack_text(got), ack_text(ev.expected)));
      if (ev.has_expect) begin
        // The file is the reference here. The own model only follows along.
        int c = ev.data[45:39];
        bit [319:0] want;
        foreach (hyps[c][i]) hyps[c][i].st = process(hyps[c][i].st, ev.data, want);
        if (want != got) begin
          if (vector_notes < 5)
            $display("NOTE reference model differs from vector line %0d: %s; model {%s}", ev.line,
                     ack_difference(want, got), ack_text(want));
          vector_notes++;
        end
      end else
        check_range(ev, got);
      advance();
    endfunction

    function void take_range(bit [63:0] data, bit has_expect, bit [319:0] expected, int line);
      event_t ev;
      ev.kind       = EV_RANGE;
      ev.data       = data;
      ev.cycle      = cycle;
      ev.number     = range_number++;
      ev.has_expect = has_expect;
      ev.expected   = expected;
      ev.line       = line;
      ev.command    = 0;
      ev.conn       = data[45:39];
      ev.base       = 0;
      ev.id         = 0;
      ev.optional   = 0;
      events.push_back(ev);
      outstanding++;
      n_ranges++;
      ranges_total++;
      take_log.push_back(cycle);
      if (malformed(data[38:32])) n_malformed++;
    endfunction

    // =======================================================================
    // Range and ACK streams
    // =======================================================================

    typedef enum bit [1:0] {SRC_QUEUE, SRC_STREAM} source_t;
    typedef enum bit [1:0] {PICK_WIDE, PICK_ONE, PICK_HOT} pick_t;

    typedef struct {
      bit [63:0]  data;
      int         gap;
      bit         has_expect;
      bit [319:0] expected;
      int         line;
    } item_t;

    source_t     source;
    item_t       range_queue [$];
    item_t       offer;
    bit          offering;
    bit          offer_taken;
    int          valid_gap_pct;
    int          withdraw_pct;
    int          ack_ready_pct;
    bit          quiet;
    bit [6:0]    quiet_conn;

    pick_t       pick;
    int          wide_conns;
    bit [6:0]    one_conn;
    bit [6:0]    hot [4];
    int          hold_pct;
    int          max_held;
    int          odd_pct;
    longint      stream_left;
    bit [31:0]   stream_next [CONNECTIONS];
    bit [63:0]   stream_held [CONNECTIONS][$];

    bit          sampled;
    bit          smp_rng_valid;
    bit          smp_rng_ready;
    bit [63:0]   smp_rng_data;
    bit          smp_ack_valid;
    bit          smp_ack_ready;
    bit [319:0]  smp_ack_data;
    bit          ack_waiting;
    bit [319:0]  ack_waiting_data;
    bit          last_ack_sampled;
    bit [319:0]  last_ack_data;
    longint      core_fell_cycle;
    bit          hold_at_slot;
    bit          slot_held;

    function bit [17:0] spare_bits();
      return chance(20) ? 18'(random32()) : 18'd0;
    endfunction

    function bit [6:0] pick_conn();
      bit [6:0] c;
      for (int tries = 0; tries < 16; tries++) begin
        case (pick)
          PICK_ONE:  c = one_conn;
          PICK_WIDE: c = 7'(below(wide_conns));
          default:   c = chance(75) ? hot[below(4)] : 7'(below(CONNECTIONS));
        endcase
        if (!(quiet && c == quiet_conn)) return c;
      end
      return quiet_conn + 7'd1;
    endfunction

    // In-order traffic of a connection, with ranges held back to leave holes
    // and a share of odd ranges (old, far ahead, anywhere, malformed).
    function bit [63:0] stream_range(bit [6:0] c);
      int        n = stream_held[c].size();
      bit [6:0]  length;
      bit [63:0] r;

      if (n > 0 && (n >= max_held || chance(25) || stream_next[c] - stream_held[c][0][31:0] > 600)) begin
        int i = (stream_next[c] - stream_held[c][0][31:0] > 400 || chance(50)) ? 0 : below(n);
        r = stream_held[c][i];
        stream_held[c].delete(i);
        return r;
      end

      if (chance(odd_pct)) begin
        case (below(5))
          0: return pack_range(c, stream_next[c] - 1 - below(3000), 7'(1 + below(64)), spare_bits());
          1: return pack_range(c, stream_next[c] + 960 + below(4000), 7'(1 + below(64)), spare_bits());
          2: return pack_range(c, random32(), 7'(1 + below(64)), spare_bits());
          3: return pack_range(c, stream_next[c] - 8 + below(80), 7'(1 + below(64)), spare_bits());
          default: return pack_range(c, stream_next[c] + below(64), chance(40) ? 7'd0 : 7'(65 + below(63)),
                                     spare_bits());
        endcase
      end

      for (int tries = 0; tries < 8; tries++) begin
        length = 7'(1 + below(64));
        r = pack_range(c, stream_next[c], length, spare_bits());
        stream_next[c] += 32'(length);
        if (!(chance(hold_pct) && stream_held[c].size() < max_held)) return r;
        stream_held[c].push_back(r);
      end
      return r;
    endfunction

    function void reset_streams();
      for (int c = 0; c < CONNECTIONS; c++) begin
        stream_next[c] = 0;
        stream_held[c].delete();
      end
    endfunction

    function bit next_offer(output item_t it);
      it.gap        = 0;
      it.has_expect = 0;
      it.expected   = '0;
      it.line       = 0;
      if (source == SRC_STREAM) begin
        if (stream_left <= 0) return 0;
        stream_left--;
        it.data = stream_range(pick_conn());
        return 1;
      end
      if (range_queue.size() == 0) return 0;
      if (quiet && range_queue[0].data[45:39] == quiet_conn) return 0;
      if (range_queue[0].gap > 0) begin
        range_queue[0].gap--;
        return 0;
      end
      it = range_queue.pop_front();
      return 1;
    endfunction

    function void core_drive();
      bit show = 1;

      if (offer_taken) offering = 0;
      offer_taken = 0;

      // no range of a quiet connection stays on offer
      if (offering && quiet && offer.data[45:39] == quiet_conn) begin
        if (source == SRC_QUEUE) range_queue.push_front(offer);
        offering = 0;
      end

      if (!offering && !chance(valid_gap_pct)) offering = next_offer(offer);
      if (offering && withdraw_pct > 0 && chance(withdraw_pct)) show = 0;

      drive_valid = offering && show;
      drive_data  = (offering && show) ? offer.data : {random32(), random32()};
      drive_ready = (ack_ready_pct >= 100) ? 1'b1 : chance(ack_ready_pct);
    endfunction

    // -----------------------------------------------------------------------
    // Edge and sample
    // -----------------------------------------------------------------------

    function void core_edge();
      bit live = sampled && rst_n;
      cycle++;
      note_cycle();
      if (live && smp_ack_valid && smp_ack_ready) take_ack(smp_ack_data);
      if (live && smp_ack_valid && !smp_ack_ready) n_stalls++;
      if (live && smp_rng_valid && smp_rng_ready) begin
        take_range(smp_rng_data, offer.has_expect, offer.expected, offer.line);
        offer_taken = 1;
      end

      // A full-rate stream loses one cycle only to a command slot, so the
      // output is held from the next cycle and stops the command in the pipeline.
      if (live && hold_at_slot && smp_rng_valid && !smp_rng_ready) begin
        ack_ready_pct = 0;
        hold_at_slot  = 0;
        slot_held     = 1;
      end
      ack_waiting      = live && smp_ack_valid && !smp_ack_ready;
      ack_waiting_data = smp_ack_data;
      history[0][cycle[7:0]] = n_ranges;
      history[1][cycle[7:0]] = n_acks;
      history[2][cycle[7:0]] = n_malformed;
      history[3][cycle[7:0]] = n_stalls;
      if (outstanding == 0) gap_seen = 1;
      else flight_seen = 1;
      sampled = 0;
    endfunction

    function void core_sample();
      drain_writes();
      smp_rng_valid = rng_valid;
      smp_rng_ready = rng_ready;
      smp_rng_data  = rng_data;
      smp_ack_valid = ack_valid;
      smp_ack_ready = ack_ready;
      smp_ack_data  = ack_data;
      sampled       = 1;

      if (!test_mode && scan_out != 0) fail($sformatf("scan_out is 0x%03x while test_mode is low", scan_out));
      if (!rst_n && rng_ready) fail("rng_ready high while rst_n is low");
      if (!rst_n && ack_valid) fail("ack_valid high while rst_n is low");
      if (rng_ready && !enable_allowed)
        fail("rng_ready high while CONTROL.ENABLE has not been written to 1 since the core reset");
      if (ack_valid && outstanding == 0) fail("ack_valid high with no range outstanding");
      if (ack_waiting && rst_n) begin
        if (!ack_valid) fail("ack_valid fell before its ACK was transferred");
        if (ack_data != ack_waiting_data)
          fail($sformatf("ack_data changed while waiting for ack_ready: %s", ack_difference(ack_data, ack_waiting_data)));
      end

      // Only an ACK offered, or the first edge after rst_n falls, may load ack_data
      if (last_ack_sampled && !ack_valid && ack_data != last_ack_data && cycle - core_fell_cycle > 1)
        fail($sformatf("ack_data changed while ack_valid was low: %s", ack_difference(ack_data, last_ack_data)));
      last_ack_data    = ack_data;
      last_ack_sampled = 1;
    endfunction

    // =======================================================================
    // Register port
    // =======================================================================

    bit          rs_sampled;
    bit          rs_ack;
    bit          rs_req;
    bit          rs_we;
    bit [31:0]   rs_rdata;
    int          rs_resets;
    int          rs_resets_before;
    int          acked_resets;
    int          reg_resets;
    longint      last_req_cycle;
    int          last_req_core_resets;
    bit          open_pushed;
    bit [6:0]    open_conn;

    // reg_rdata changes that a register reset allows
    realtime     port_fell_ns;
    realtime     port_ack_rose_ns;
    int          rdata_next_edge;
    int          rdata_first_ack;
    bit          withdrawn_live;
    bit [31:0]   withdrawn_data;

    // requests at the minimum spacing
    bit          request_at_once;
    realtime     port_idle_ns;

    function void reg_sample();
      bit a = reg_ack;
      bit r = reg_req;
      bit w = reg_we;
      if (!reg_rst_n && a) fail("reg_ack high while reg_rst_n is low");
      if (reg_rst_n && rs_resets == reg_resets) begin
        if (a && !rs_ack && !rs_req) fail("reg_ack rose with no request");
        if (!a && rs_ack && rs_req) fail("reg_ack fell while reg_req was still high");
        if (a && rs_ack && reg_rdata != rs_rdata)
          fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while reg_ack was high", rs_rdata, reg_rdata));
      end

      // reg_rdata hold. After a register reset, the data of a read that it
      // withdrew may still arrive on the next edge or with the next acknowledge.
      if (rs_sampled && reg_rdata != rs_rdata && reg_resets == rs_resets_before) begin
        if (!a || rs_ack)
          fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x on a reg_clk edge where reg_ack did not rise",
                         rs_rdata, reg_rdata));
        else if (rs_we && acked_resets == reg_resets)
          fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x as reg_ack rose for a write", rs_rdata, reg_rdata));
      end

      // Outside a read's acknowledge, reg_rdata may change only on the first
      // edge after reg_rst_n fell or with the first acknowledge after it. The
      // rise of reg_ack is timed apart, as a reset can drop it before the sample.
      if (rs_sampled && reg_rdata != rs_rdata) begin
        realtime edge_ns   = $realtime - REG_PERIOD + 0.1;
        bit      acked     = !rs_ack && port_ack_rose_ns > edge_ns - 0.1;
        bit      next_edge = !a && port_fell_ns > edge_ns - REG_PERIOD && port_fell_ns < edge_ns;
        bit      first_ack = acked && rs_we && acked_resets != reg_resets;
        if (!(acked && !rs_we)) begin
          if (next_edge) rdata_next_edge++;
          else if (first_ack) rdata_first_ack++;
          else
            fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x on a reg_clk edge that is no read's acknowledge, %0.3f ns after reg_rst_n last fell",
                           rs_rdata, reg_rdata, edge_ns - port_fell_ns));
          if (withdrawn_live && reg_rdata != withdrawn_data)
            fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x after a register reset withdrew a read of 0x%08x",
                           rs_rdata, reg_rdata, withdrawn_data));
        end
      end
      if (a && !rs_ack) acked_resets = reg_resets;
      if (!a && rs_ack && !r && reg_rst_n) case_ack_low_ns = $realtime + 0.1;

      rs_sampled       = 1;
      rs_ack           = a;
      rs_req           = r;
      rs_we            = w;
      rs_rdata         = reg_rdata;
      rs_resets_before = rs_resets;
      rs_resets        = reg_resets;
    endfunction


    function void request_raised(bit we, bit [7:0] addr, bit [31:0] wdata);
      note_request(we, addr, wdata);
      last_req_cycle       = cycle;
      last_req_core_resets = core_resets;
      open_pushed          = 0;
      gap_seen             = outstanding == 0;
      flight_seen          = outstanding != 0;
      if (we && addr == CONTROL && wdata[0]) begin
        enable_allowed   = 1;
        enable_in_flight = 1;
      end
      if (we && addr == COMMAND && (wdata[1:0] == CMD_INITIALISE || wdata[1:0] == CMD_READ))
        push_open(wdata[1:0], shadow_connection, shadow_base);
    endfunction

    function void push_open(bit [1:0] command, bit [6:0] c, bit [31:0] base);
      event_t ev;
      ev.kind       = EV_OPEN;
      ev.command    = command;
      ev.conn       = c;
      ev.base       = base;
      ev.id         = ++command_id;
      ev.data       = 0;
      ev.cycle      = cycle;
      ev.number     = 0;
      ev.optional   = 0;
      ev.has_expect = 0;
      ev.expected   = 0;
      ev.line       = 0;
      open_conn     = c;
      open_pushed   = 1;
      push_event(ev);
    endfunction

    function void push_close(bit optional);
      event_t ev;
      ev.kind     = EV_CLOSE;
      ev.conn     = open_conn;
      ev.id       = command_id;
      ev.optional = optional;
      ev.data     = 0;
      ev.cycle    = cycle;
      ev.number   = 0;
      ev.command  = 0;
      ev.base     = 0;
      ev.has_expect = 0;
      ev.expected   = 0;
      ev.line     = 0;
      push_event(ev);
    endfunction

    function void write_done(bit [7:0] addr, bit [31:0] wdata);
      case (addr)
        CONTROL: begin
          shadow_enable = wdata[0];
          if (!wdata[0]) enable_allowed = 0;
        end
        CONNECTION: shadow_connection = wdata[6:0];
        BASE:       shadow_base = wdata;
        default: ;
      endcase
    endfunction

    // Four-phase access. Returns with completed low when a register reset
    // withdraws the request.
    task reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit completed, input int limit = 3000);
      int n;
      int resets_at_start;
      completed = 0;
      rdata     = 0;

      n = 0;
      while (rs_ack) begin
        @(posedge reg_clk);
        if (++n > limit) fail("reg_ack stayed high before a new request");
      end

      if (!(request_at_once && $realtime == port_idle_ns)) @(posedge reg_clk);
      #2.5;
      resets_at_start = reg_resets;
      drive_reg_req   = 1;
      drive_reg_we    = we;
      drive_reg_addr  = addr;
      drive_reg_wdata = wdata;
      request_raised(we, addr, wdata);

      n = 0;
      do begin
        @(posedge reg_clk);
        if (reg_resets != resets_at_start) begin
          enable_in_flight = 0;
          return;
        end
        if (++n > limit)
          fail($sformatf("no reg_ack for the %s of address 0x%02x within %0d reg_clk cycles",
                         we ? "write" : "read", addr, limit));
      end while (!rs_ack);
      rdata            = rs_rdata;
      read_gap_seen    = gap_seen;
      read_flight_seen = flight_seen;
      if (open_pushed) push_close(0);
      open_pushed = 0;

      #2.5;
      drive_reg_req   = 0;
      drive_reg_we    = random32() % 2;
      drive_reg_addr  = 8'(random32());
      drive_reg_wdata = random32();

      n = 0;
      do begin
        @(posedge reg_clk);
        if (reg_resets != resets_at_start) break;
        if (++n > limit) fail($sformatf("reg_ack stayed high after reg_req fell (address 0x%02x)", addr));
      end while (rs_ack);
      port_idle_ns     = $realtime;
      completed        = 1;
      enable_in_flight = 0;
      if (we) write_done(addr, wdata);
    endtask

    task reg_write(bit [7:0] addr, bit [31:0] data, int limit = 3000);
      bit [31:0] unused;
      bit        completed;
      reg_access(1, addr, data, unused, completed, limit);
      if (!completed) fail($sformatf("write of 0x%02x withdrawn unexpectedly", addr));
    endtask

    task reg_read(bit [7:0] addr, output bit [31:0] data, input int limit = 3000);
      bit completed;
      reg_access(0, addr, 0, data, completed, limit);
      if (!completed) fail($sformatf("read of 0x%02x withdrawn unexpectedly", addr));
    endtask

    task reg_expect(bit [7:0] addr, bit [31:0] want, string what);
      bit [31:0] got;
      reg_read(addr, got);
      if (got !== want) fail($sformatf("%s: read 0x%08x from address 0x%02x, expected 0x%08x", what, got, addr, want));
    endtask

    // READY is set after the sweep. BUSY is set when a range was in flight in
    // every cycle of the read, since the read is served in one of them.
    function void check_status(bit [31:0] v, string what);
      if (v[0] != 1'b1 || v[31:2] != 0) fail($sformatf("STATUS reads 0x%08x %s", v, what));
      if (!read_gap_seen && !v[1])
        fail($sformatf("STATUS reads 0x%08x %s, with a range in flight in every cycle of the read", v, what));
    endfunction

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------

    task wait_cycles(int n);
      repeat (n) @(posedge clk);
      #(period_ns * 0.1);
    endtask

    task wait_reg_cycles(int n);
      repeat (n) @(posedge reg_clk);
    endtask

    task make_quiet(bit [6:0] c);
      quiet_conn = c;
      quiet      = 1;
      wait_cycles(3);
    endtask

    task end_quiet();
      quiet = 0;
    endtask

    // A command on a quiet connection takes effect at a known place, a racing
    // one anywhere among the ranges of its connection that meet it.
    task command(bit [1:0] code, bit [6:0] c, bit racing = 0, int limit = 6000);
      if (!racing) make_quiet(c);
      reg_write(COMMAND, {30'd0, code}, limit);
      if (!racing) end_quiet();
    endtask

    task set_connection(bit [6:0] c);
      reg_write(CONNECTION, {25'd0, c});
    endtask

    task initialise(bit [6:0] c, bit [31:0] base, bit racing = 0);
      set_connection(c);
      reg_write(BASE, base);
      command(CMD_INITIALISE, c, racing);
      stream_next[c] = base;
      stream_held[c].delete();
    endtask

    task wait_closed(int id, int limit = 200000);
      int n = 0;
      while (closed_id < id) begin
        @(posedge clk);
        if (++n > limit) fail($sformatf("command %0d still behind %0d ranges without ACK", id, outstanding));
      end
    endtask

    // Keeps the candidates whose READ result matches what was read
    function string read_name(int k);
      return k == 0 ? "READ_ACK" : $sformatf("READ_COUNT%0d", k - 1);
    endfunction

    task compare_read(int id, bit [6:0] c, bit [31:0] got [5]);
      hyp_t kept [$];
      wait_closed(id);
      foreach (hyps[c][i]) begin
        bit match = hyps[c][i].has_snap;
        for (int k = 0; k < 5; k++) if (hyps[c][i].snap[k] != got[k]) match = 0;
        if (match) begin
          hyp_t h = hyps[c][i];
          h.has_snap = 0;
          kept.push_back(h);
        end
      end
      if (kept.size() == 0) begin
        hyp_t h = hyps[c][0];
        for (int k = 0; k < 5; k++)
          if (h.snap[k] != got[k])
            fail($sformatf("READ of connection %0d: %s is %0d, expected %0d (%0d candidate orders)",
                           c, read_name(k), got[k], h.snap[k], hyps[c].size()));
        fail($sformatf("READ of connection %0d matches no candidate", c));
      end
      last_split = kept[0].split;
      hyps[c] = kept;
      dedupe(c);
    endtask

    task read_connection(bit [6:0] c, bit racing = 0);
      bit [31:0] got [5];
      int        id;
      set_connection(c);
      command(CMD_READ, c, racing);
      id = command_id;
      for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), got[k]);
      compare_read(id, c, got);
    endtask

    // A global counter is taken in one cycle while the read is served, so it
    // lies between its value a few cycles before the request and at the ACK.
    task check_counter(bit [7:0] addr);
      bit [31:0] got;
      bit [31:0] low;
      bit [31:0] high;
      int        k = addr - RANGES;
      longint    start;
      reg_read(addr, got);
      start = last_req_cycle - LATENCY_LIMIT;
      case (k)
        0: high = n_ranges;
        1: high = n_acks;
        2: high = n_malformed;
        default: high = n_stalls;
      endcase
      if (last_req_core_resets != core_resets) return;
      low = (cycle - start < 250 && start > 0) ? history[k][start[7:0]] : 0;
      if (got < low || got > high)
        fail($sformatf("counter at 0x%02x reads %0d, expected %0d to %0d", addr, got, low, high));
    endtask

    task check_counters();
      check_counter(RANGES);
      check_counter(ACKS);
      check_counter(MALFORMED);
      check_counter(STALLS);
    endtask

    // =======================================================================
    // Register file writes
    // =======================================================================

    // Every slot writes at least its two mask banks on one edge and all five
    // context memories on a later one, each at its connection. The n-th bank
    // write and the n-th context write of a connection therefore belong to
    // its n-th slot, and a candidate's written count points at the next.
    bit [15:0]   bank_writes [CONNECTIONS][$];
    int          context_writes [CONNECTIONS];
    int          macro_of [$];
    bit          macros_checked;
    longint      write_edges;

    // reset sweep and the slots in flight at the last core reset
    longint      reset_cycle;
    int          sweep_banks;
    int          sweep_contexts;
    bit [127:0]  reset_flight_banks;
    bit [127:0]  reset_flight_contexts;

    localparam bit [15:0] ALL_BANKS = 16'((32'd1 << BANKS) - 1);

    function string bank_text(bit [15:0] banks);
      string text = "";
      for (int k = 0; k < 16; k++)
        if (banks[k]) text = {text, text == "" ? "" : " ", $sformatf("%0d", k)};
      return {"{", text, "}"};
    endfunction

    // Bank k is 0 to BANKS - 1 and context j is 16 + j, anything else -1
    function int macro_code(string path);
      int code = -1;
      int found = 0;
      for (int i = 0; i < path.len(); i++) begin
        if (i + 6 <= path.len() && path.substr(i, i + 5) == "slice[") begin
          int  bank = 0;
          int  j    = i + 6;
          while (j < path.len() && path.getc(j) >= 8'h30 && path.getc(j) <= 8'h39) begin
            bank = 10 * bank + (path.getc(j) - 8'h30);
            j++;
          end
          found++;
          if (j > i + 6 && j < path.len() && path.getc(j) == 8'h5d && bank < BANKS) code = bank;
        end
        if (i + 8 <= path.len() && path.substr(i, i + 6) == "context" && path.getc(i + 7) >= 8'h30
            && path.getc(i + 7) <= 8'h34 && !(i + 8 < path.len() && path.getc(i + 8) >= 8'h30 && path.getc(i + 8) <= 8'h39)) begin
          found++;
          code = 16 + (path.getc(i + 7) - 8'h30);
        end
      end
      return found == 1 ? code : -1;
    endfunction

    function void classify_macros();
      int n = register_file_writes::instance_path.size();
      int seen [21];
      for (int i = macro_of.size(); i < n; i++) begin
        int code = macro_code(register_file_writes::instance_path[i]);
        if (code < 0)
          fail($sformatf("register file %s is neither bitmap bank 0 to %0d nor context memory 0 to 4",
                         register_file_writes::instance_path[i], BANKS - 1));
        macro_of.push_back(code);
      end
      if (macros_checked) return;
      macros_checked = 1;
      foreach (seen[k]) seen[k] = 0;
      foreach (macro_of[i]) if (macro_of[i] >= 0) seen[macro_of[i]]++;
      foreach (seen[k])
        if (seen[k] != ((k >= BANKS && k < 16) ? 0 : 1))
          fail($sformatf("%0d register files found as %s %0d, expected exactly one (%0d register files in all)", seen[k],
                         k < 16 ? "bitmap bank" : "context memory", k < 16 ? k : k - 16, n));
    endfunction

    // Writes that some candidate has placed
    function int most_written(bit [6:0] c);
      int n = hyps[c][0].written;
      foreach (hyps[c][i]) if (hyps[c][i].written > n) n = hyps[c][i].written;
      return n;
    endfunction

    // Ranges taken and not answered, and a command requested and not closed
    function int slots_in_flight(bit [6:0] c);
      int n = (window_open && window_conn == c) ? 1 : 0;
      foreach (events[i])
        if (events[i].conn == c && (events[i].kind == EV_RANGE || events[i].kind == EV_OPEN)) n++;
      return n;
    endfunction

    // One edge's writes, taken just before the next edge
    function void drain_writes();
      bit [15:0] banks = 0;
      bit [4:0]  contexts = 0;
      int        bank_address = 0;
      int        context_address = 0;
      bit        first_edge;
      int        n = register_file_writes::write_instance.size();

      classify_macros();
      for (int i = 0; i < n; i++) begin
        int code    = macro_of[register_file_writes::write_instance[i]];
        int address = register_file_writes::write_address[i];
        if (code < 0) continue;
        if (code < 16) begin
          if (banks[code] || (banks != 0 && address != bank_address))
            fail($sformatf("bitmap bank %0d written at connection %0d on an edge that also writes banks %s at connection %0d",
                           code, address, bank_text(banks), bank_address));
          banks[code]  = 1;
          bank_address = address;
        end else begin
          if (contexts[code - 16] || (contexts != 0 && address != context_address))
            fail($sformatf("context memory %0d written at connection %0d on an edge that also writes context memories at connection %0d",
                           code - 16, address, context_address));
          contexts[code - 16] = 1;
          context_address     = address;
        end
      end
      register_file_writes::write_instance.delete();
      register_file_writes::write_address.delete();

      // clock edges on an idle port
      foreach (register_file_writes::idle_instance[i]) begin
        int code = macro_of[register_file_writes::idle_instance[i]];
        fail($sformatf("%s clock of %s %0d rose with its enable low",
                       register_file_writes::idle_write[i] ? "write" : "read",
                       code < 16 ? "bitmap bank" : "context memory", code < 16 ? code : code - 16));
      end
      register_file_writes::idle_instance.delete();
      register_file_writes::idle_write.delete();
      if (banks == 0 && contexts == 0) return;
      write_edges++;

      if (contexts != 0 && contexts != 5'h1f)
        fail($sformatf("context memories %b (4 to 0) written at connection %0d, expected all five", contexts, context_address));

      // The first edge after a core reset still writes for the slots in MG
      // and AG, which the reset discards.
      first_edge = cycle == reset_cycle + 1;
      if (banks != 0) begin
        if (first_edge) begin
          if (!reset_flight_banks[bank_address])
            fail($sformatf("bitmap banks %s written at connection %0d on the edge after the core reset, with no slot of it in flight",
                           bank_text(banks), bank_address));
        end else if (sweep_banks < CONNECTIONS) begin
          if (banks != ALL_BANKS || bank_address != sweep_banks)
            fail($sformatf("reset sweep wrote bitmap banks %s at connection %0d, expected every bank at connection %0d",
                           bank_text(banks), bank_address, sweep_banks));
          sweep_banks++;
        end else begin
          bank_writes[bank_address].push_back(banks);
          if (bank_writes[bank_address].size() - most_written(7'(bank_address)) > slots_in_flight(7'(bank_address)))
            fail($sformatf("bitmap banks %s written at connection %0d, beyond the writes of its %0d slots in flight",
                           bank_text(banks), bank_address, slots_in_flight(7'(bank_address))));
        end
      end
      if (contexts != 0) begin
        if (first_edge) begin
          if (!reset_flight_contexts[context_address])
            fail($sformatf("context memories written at connection %0d on the edge after the core reset, with no slot of it in flight",
                           context_address));
        end else if (sweep_contexts < CONNECTIONS) begin
          if (context_address != sweep_contexts)
            fail($sformatf("reset sweep wrote the context memories at connection %0d, expected connection %0d",
                           context_address, sweep_contexts));
          sweep_contexts++;
        end else begin
          context_writes[context_address]++;
          if (context_writes[context_address] - most_written(7'(context_address)) > slots_in_flight(7'(context_address)))
            fail($sformatf("context memories written at connection %0d, beyond the writes of its %0d slots in flight",
                           context_address, slots_in_flight(7'(context_address))));
        end
      end
    endfunction

    // A core reset discards the slots in flight and starts the sweep. Where a
    // sweep was still running, its slot may be the one in MG or AG.
    function void clear_writes();
      if (cycle > 0) drain_writes();
      reset_flight_banks    = '0;
      reset_flight_contexts = '0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (slots_in_flight(7'(c)) > 0 || sweep_banks < CONNECTIONS) reset_flight_banks[c] = 1;
        if (slots_in_flight(7'(c)) > 0 || sweep_contexts < CONNECTIONS) reset_flight_contexts[c] = 1;
        bank_writes[c].delete();
        context_writes[c] = 0;
      end
      reset_cycle    = cycle;
      sweep_banks    = 0;
      sweep_contexts = 0;
      register_file_writes::recording = 1;
    endfunction

    // Bank of a word. At 12 banks word k sits in bank (k - B) mod 2^26 mod 12,
    // with B the base word of the connection's last INITIALISE, as long as
    // the window has not moved by 2^26 words since.
    function int bank_of(hyp_t h, bit [25:0] word);
      if (BANKS == 16) return int'(word[3:0]);
      return int'((word - h.origin) % 26'(BANKS));
    endfunction

    // Bank that a slot's mask word is written to. The pipeline places each of
    // the two from the bank offset of the retire point R and the word's own
    // distance above R in 5 bits. That is the map above from R to R + 23, and
    // outside it the high word need not sit in the bank after the low one.
    function int mask_bank(hyp_t h, bit [25:0] word);
      if (BANKS == 16) return int'(word[3:0]);
      return (bank_of(h, h.retire) + int'(5'(word - h.retire))) % BANKS;
    endfunction

    // Words passed since the stored retire point, from R up to the word of A.
    // The bank goes through a variable, because the simulator (Verilator
    // 5.046) loses the writes of a bit select whose index calls a function.
    function bit [15:0] passed_banks(hyp_t h);
      bit [15:0] banks    = 0;
      bit [25:0] distance = h.st.ack[31:6] - h.retire;
      for (int j = 0; j < BANKS; j++) begin
        int bank = bank_of(h, h.retire + 26'(j));
        if (26'(j) < distance) banks[bank] = 1;
      end
      return banks;
    endfunction

    // The word of the first field and the one after it, for every slot kind
    function bit [15:0] mask_banks(hyp_t h, bit [31:0] first);
      bit [15:0] banks = 0;
      int        low   = mask_bank(h, first[31:6]);
      int        high  = mask_bank(h, first[31:6] + 26'd1);
      banks[low]  = 1;
      banks[high] = 1;
      return banks;
    endfunction

    function hyp_t slot_writes(hyp_t h, bit [6:0] c, bit [15:0] banks, string what);
      int k = h.written;
      if (h.unwritten) return h;
      h.unwritten = 1;
      if (k >= bank_writes[c].size())
        h.write_note = $sformatf("%s: no bitmap bank write, expected banks %s at connection %0d", what, bank_text(banks), c);
      else if (bank_writes[c][k] != banks)
        h.write_note = $sformatf("%s: bitmap banks %s written at connection %0d, expected %s (A %0d, retire word %0d)",
                                 what, bank_text(bank_writes[c][k]), c, bank_text(banks), h.st.ack, h.retire);
      else if (k >= context_writes[c])
        h.write_note = $sformatf("%s: no context memory write at connection %0d", what, c);
      else begin
        h.unwritten = 0;
        h.written++;
      end
      return h;
    endfunction

    function hyp_t range_writes(hyp_t h, event_t ev);
      h = slot_writes(h, ev.conn, mask_banks(h, ev.data[31:0]) | passed_banks(h),
                      $sformatf("range #%0d %s", ev.number, range_text(ev.data)));
      h.retire = h.st.ack[31:6];
      return h;
    endfunction

    // The command of the open window, placed at this candidate
    function hyp_t command_writes(hyp_t h, bit [1:0] command, bit [31:0] base);
      if (command == CMD_INITIALISE) begin
        h = slot_writes(h, window_conn, ALL_BANKS, $sformatf("INITIALISE of connection %0d", window_conn));
        h.retire = base[31:6];
        h.origin = base[31:6];
      end else begin
        h = slot_writes(h, window_conn, mask_banks(h, base) | passed_banks(h),
                        $sformatf("READ of connection %0d with BASE %0d", window_conn, base));
        h.retire = h.st.ack[31:6];
      end
      return h;
    endfunction

    // Ranges checked against the files, which the model follows
    function void vector_writes(event_t ev);
      hyp_t kept [$];
      hyp_t h;
      foreach (hyps[ev.conn][i]) begin
        h = range_writes(hyps[ev.conn][i], ev);
        if (!h.unwritten) kept.push_back(h);
      end
      if (kept.size() == 0) fail(h.write_note);
      else hyps[ev.conn] = kept;
    endfunction

    // Every write is some slot's once traffic has drained
    function void writes_settled();
      if (sweep_banks < CONNECTIONS || sweep_contexts < CONNECTIONS)
        fail($sformatf("reset sweep incomplete: bitmap banks written at %0d and context memories at %0d of %0d connections",
                       sweep_banks, sweep_contexts, CONNECTIONS));
      for (int c = 0; c < CONNECTIONS; c++) begin
        bit settled = 0;
        foreach (hyps[c][i])
          if (hyps[c][i].written == bank_writes[c].size() && hyps[c][i].written == context_writes[c]) settled = 1;
        if (!settled)
          fail($sformatf("connection %0d: %0d bitmap and %0d context write edges, its slots account for %0d",
                         c, bank_writes[c].size(), context_writes[c], hyps[c][0].written));
      end
      $display("register file writes: %0d edges checked", write_edges);
    endfunction

    // =======================================================================
    // Stimulus helpers
    // =======================================================================

    function void send(bit [6:0] c, bit [31:0] first, bit [6:0] length, int gap = 0);
      item_t it;
      it.data       = pack_range(c, first, length);
      it.gap        = gap;
      it.has_expect = 0;
      it.expected   = 0;
      it.line       = 0;
      range_queue.push_back(it);
    endfunction

    function void send_raw(bit [63:0] data);
      item_t it;
      it.data       = data;
      it.gap        = 0;
      it.has_expect = 0;
      it.expected   = 0;
      it.line       = 0;
      range_queue.push_back(it);
    endfunction

    // Only while rng_ready is low, so nothing can be taken meanwhile
    function void withdraw_offer();
      offering    = 0;
      drive_valid = 0;
    endfunction

    task drain(int limit = 200000);
      int n = 0;
      while (range_queue.size() > 0 || offering || outstanding > 0 || (source == SRC_STREAM && stream_left > 0)) begin
        @(posedge clk);
        if (++n > limit)
          fail($sformatf("traffic did not drain: %0d queued, %0d ranges without ACK", range_queue.size(), outstanding));
      end
      wait_cycles(2);
    endtask

    task stop_stream();
      stream_left = 0;
      source      = SRC_QUEUE;
    endtask

    task enable();
      reg_write(CONTROL, 32'd1);
    endtask

    // Both resets from the start of the run
    task start_up(bit minimum = 0);
      #0.3;
      drive_rst_n     = 0;
      drive_reg_rst_n = 0;
      reg_resets++;
      fork
        begin
          #(period_ns * (minimum ? 4 : 8));
          drive_rst_n = 1;
        end
        begin
          #(REG_PERIOD * (minimum ? 4 : 5));
          drive_reg_rst_n = 1;
        end
      join
    endtask

    // Asserts rst_n at a fraction of a clk cycle, away from the sample point
    task core_reset(int cycles, real phase = 0.5);
      @(posedge clk);
      #(period_ns * phase);
      drive_rst_n = 0;
      #(period_ns * cycles);
      drive_rst_n = 1;
    endtask

    task reg_reset(int cycles, bit withdraw = 1);
      drive_reg_rst_n = 0;
      reg_resets++;
      if (withdraw) drive_reg_req = 0;
      #(REG_PERIOD * cycles);
      drive_reg_rst_n = 1;
    endtask

    // =======================================================================
    // Case counts
    // =======================================================================

    // Counted where the reference takes each range and command, and at every
    // clk edge for the stream, backpressure and reset cases. The counts are
    // printed as CASE lines at the end and never decide pass or fail.
    longint      case_count [string];
    string       case_section [string];
    string       case_order [$];

    longint      case_take [CONNECTIONS];
    bit          case_taken [CONNECTIONS];
    bit          case_moved [CONNECTIONS];
    bit          case_cut [CONNECTIONS];
    bit          case_fresh [CONNECTIONS];
    bit [31:0]   case_base [CONNECTIONS];
    longint      case_stalls_at [4096];
    longint      case_stall_total;
    int          case_stall_run;
    longint      case_last_take;
    bit          case_last_valid;

    bit          case_core_low;
    bit          case_port_low;
    int          case_core_edges;
    int          case_port_edges;
    bit          case_both;
    longint      case_core_rose_cycle;
    realtime     case_core_rose_ns;
    realtime     case_port_rose_ns;
    realtime     case_request_ns;
    bit          case_request_command;
    bit          case_reg_req;
    bit          case_reg_ack;
    int          case_outstanding;
    bit          case_ack_waiting;
    realtime     case_core_fell_ns;
    realtime     case_ack_low_ns;
    bit          case_command_open;
    bit          case_enable_open;
    bit          case_disable_open;

    function void declare_cases();
      string list [$] = '{
        "2.2 range_back_to_back", "2.2 range_offered_in_core_reset", "2.2 range_offered_in_sweep",
        "2.2 range_offered_before_enable", "2.2 range_offered_while_enable_written",
        "2.2 range_held_by_command_slot", "2.2 range_held_behind_backpressure",
        "2.2 range_offered_while_enable_cleared", "2.2 range_held_otherwise",
        "2.2 range_valid_withdrawn",
        "2.3 ack_latency_8", "2.3 ack_latency_above_8",
        "2.3 ack_stall_1", "2.3 ack_stall_2_to_15", "2.3 ack_stall_16_or_more",
        "2.4 request_at_minimum_spacing",
        "3.1 length_1", "3.1 length_2_to_63", "3.1 length_64",
        "3.1 malformed_length_0", "3.1 malformed_length_65_to_126", "3.1 malformed_length_127",
        "3.1 reserved_bits_set", "3.1 reserved_bits_set_malformed", "3.1 connection_0", "3.1 connection_127",
        "3.1 range_across_2_32",
        "3.2 ack_blocks_0", "3.2 ack_blocks_1", "3.2 ack_blocks_2", "3.2 ack_blocks_3", "3.2 ack_blocks_4",
        "3.2 ack_block_across_2_32",
        "4.1 window_across_2_32", "4.1 ack_across_2_32",
        "4.2 accepted_only", "4.2 duplicate_only", "4.2 beyond_only", "4.2 duplicate_and_accepted",
        "4.2 accepted_and_beyond", "4.2 beyond_and_duplicate",
        "4.2 duplicate_at_2_31", "4.2 beyond_at_2_31_less_1",
        "4.2 accepted_across_bank_boundary", "4.2 accepted_across_bank_15_to_0",
        "4.2 accepted_already_received",
        "4.2 ack_unchanged", "4.2 ack_within_word", "4.2 ack_past_range",
        "4.2 ack_at_window_top",
        "4.2 words_retired_1", "4.2 words_retired_2_to_4", "4.2 words_retired_5_to_15", "4.2 words_retired_16",
        "4.2 block_new", "4.2 block_extends_left", "4.2 block_extends_right", "4.2 block_right_at_top",
        "4.2 block_absorbs_1", "4.2 block_absorbs_2_or_more", "4.2 block_moved_to_front",
        "4.2 list_full_fifth_block", "4.2 list_kept_without_new_block",
        "4.2 blocks_aged_1", "4.2 blocks_aged_2", "4.2 blocks_aged_3", "4.2 blocks_aged_4",
        "4.2 malformed_with_list", "4.2 duplicate_below_initialise_base",
        "4.3 worked_example",
        "4.4 dsack_list_0", "4.4 dsack_list_1", "4.4 dsack_list_2", "4.4 dsack_list_3", "4.4 dsack_list_4",
        "4.4 dsack_right_edge_across_2_32", "4.4 dsack_below_initialise_base",
        "4.4 dsack_behind_advance_1", "4.4 dsack_behind_advance_2", "4.4 dsack_behind_advance_3",
        "4.4 dsack_behind_advance_4", "4.4 dsack_behind_advance_5", "4.4 dsack_behind_advance_6",
        "4.5 limit3_cut", "4.5 limit3_fourth_block_shown_again",
        "5.1 read_control", "5.1 read_status", "5.1 read_connection", "5.1 read_base", "5.1 read_command",
        "5.1 read_read_ack", "5.1 read_read_count", "5.1 read_ranges", "5.1 read_acks", "5.1 read_malformed",
        "5.1 read_stalls", "5.1 read_unlisted",
        "5.1 write_control", "5.1 write_status", "5.1 write_connection", "5.1 write_base", "5.1 write_command",
        "5.1 write_read_ack", "5.1 write_read_count", "5.1 write_ranges", "5.1 write_acks", "5.1 write_malformed",
        "5.1 write_stalls", "5.1 write_unlisted",
        "5.1 write_control_reserved_bits", "5.1 write_connection_reserved_bits", "5.1 read_status_in_flight",
        "5.2 command_code_0", "5.2 command_code_3", "5.2 command_reserved_bits",
        "5.2 initialise_idle", "5.2 initialise_in_traffic", "5.2 initialise_connection_in_flight",
        "5.2 initialise_base_off_word", "5.2 initialise_window_across_2_32",
        "5.2 read_idle", "5.2 read_in_traffic", "5.2 read_connection_in_flight",
        "5.2 command_behind_held_output",
        "5.3 counter_read_idle", "5.3 counter_read_in_traffic",
        "6.1 core_reset_idle", "6.1 core_reset_in_traffic", "6.1 core_reset_length_4",
        "6.1 core_reset_length_5_to_15", "6.1 core_reset_length_16_or_more",
        "6.1 port_reset_idle", "6.1 port_reset_in_traffic", "6.1 port_reset_length_4",
        "6.1 port_reset_length_5_or_more", "6.1 resets_in_test_mode",
        "6.2 core_reset_before_request_taken", "6.2 core_reset_in_transfer_cycle_1",
        "6.2 core_reset_in_transfer_cycle_2", "6.2 core_reset_in_transfer_cycle_3",
        "6.2 core_reset_in_transfer_cycle_4", "6.2 core_reset_in_transfer_cycle_5_or_later",
        "6.2 core_reset_after_acknowledge",
        "6.2 core_reset_in_command",
        "6.2 port_reset_before_request_taken", "6.2 port_reset_in_transfer_cycle_1",
        "6.2 port_reset_in_transfer_cycle_2", "6.2 port_reset_in_transfer_cycle_3",
        "6.2 port_reset_in_transfer_cycle_4", "6.2 port_reset_in_transfer_cycle_5_or_later",
        "6.2 port_reset_after_acknowledge",
        "6.2 port_reset_in_command",
        "6.2 both_resets", "6.2 both_resets_core_released_first", "6.2 both_resets_port_released_first",
        "6.2 both_resets_in_transfer",
        "6.2 request_in_core_reset", "6.2 request_in_sweep", "6.2 request_first_cycle_after_core_reset",
        "6.2 request_in_port_reset", "6.2 request_first_cycle_after_port_reset",
        "7 same_connection_distance_1", "7 same_connection_distance_2", "7 same_connection_distance_3",
        "7 same_connection_distance_4", "7 same_connection_distance_5", "7 same_connection_distance_6",
        "7 same_connection_distance_7_or_more", "7 same_connection_across_backpressure",
        "7 range_meets_command_same_connection", "7 core_reset_ranges_in_flight", "7 core_reset_ack_waiting"
      };
      // At 12 banks the bank and retirement cases take the depth's numbers,
      // and the cases of the derivative's window follow.
      if (BANKS != 16) begin
        foreach (list[i])
          case (list[i])
            "4.2 accepted_across_bank_15_to_0": list[i] = $sformatf("4.2 accepted_across_bank_%0d_to_0", BANKS - 1);
            "4.2 words_retired_5_to_15":        list[i] = $sformatf("4.2 words_retired_5_to_%0d", BANKS - 1);
            "4.2 words_retired_16":             list[i] = $sformatf("4.2 words_retired_%0d", BANKS);
            default: ;
          endcase
        for (int k = 0; k < BANKS; k++) list.push_back($sformatf("4.6 window_across_2_32_offset_%0d", k));
        list = {list, "4.6 range_ends_at_top", "4.6 range_starts_below_top", "4.6 range_across_top",
                "4.6 range_starts_at_top", "4.6 range_far_beyond_top", "4.6 initialise_far_jump",
                "4.6 window_moved_back_to_back_across_2_32"};
      end
      foreach (list[i]) begin
        int space = 0;
        while (list[i].getc(space) != 8'h20) space++;
        note(list[i].substr(0, space - 1), list[i].substr(space + 1, list[i].len() - 1), 0);
      end
    endfunction

    function void note(string section, string name, longint amount = 1);
      if (case_order.size() == 0 && amount != 0) declare_cases();
      if (!case_count.exists(name)) begin
        case_count[name]   = 0;
        case_section[name] = section;
        case_order.push_back(name);
      end
      case_count[name] += amount;
    endfunction

    function string bucket(int n, int low, int high, string name);
      if (n <= low) return $sformatf("%s_%0d", name, n);
      return n < high ? $sformatf("%s_%0d_to_%0d", name, low + 1, high - 1) : $sformatf("%s_%0d_or_more", name, high);
    endfunction

    function void note_stall_end();
      if (case_stall_run == 1)       note("2.3", "ack_stall_1");
      else if (case_stall_run < 16)  note("2.3", "ack_stall_2_to_15");
      else if (case_stall_run > 0)   note("2.3", "ack_stall_16_or_more");
      case_stall_run = 0;
    endfunction

    // Called at each clk edge, with the pins as sampled before it
    function void note_cycle();
      bit live = sampled && rst_n;

      // backpressure and the range stream
      if (live && smp_ack_valid && !smp_ack_ready) begin
        case_stall_run++;
        case_stall_total++;
      end else if (case_stall_run > 0)
        note_stall_end();
      case_stalls_at[cycle % 4096] = case_stall_total;
      if (sampled && smp_rng_valid && !smp_rng_ready) begin
        if (!rst_n)                     note("2.2", "range_offered_in_core_reset");
        else if (case_core_low || cycle - case_core_rose_cycle < 140)
          note("2.2", "range_offered_in_sweep");
        else if (!enable_allowed)       note("2.2", "range_offered_before_enable");
        else if (case_enable_open && !shadow_enable)
          note("2.2", "range_offered_while_enable_written");
        else if (cycle > 8 && case_stall_total > case_stalls_at[(cycle - 8) % 4096])
          note("2.2", "range_held_behind_backpressure");
        else if (case_command_open)     note("2.2", "range_held_by_command_slot");
        else if (case_disable_open)     note("2.2", "range_offered_while_enable_cleared");
        else                            note("2.2", "range_held_otherwise");
      end

      // A withdrawn command or ENABLE write may still take effect in the core,
      // which takes no new request before it has, so each stays open until the
      // next acknowledge.
      if (reg_ack) begin
        case_command_open = 0;
        case_enable_open  = 0;
      end

      if (live && case_last_valid && !smp_rng_valid && offering && !offer_taken)
        note("2.2", "range_valid_withdrawn");
      case_last_valid = sampled && smp_rng_valid && !smp_rng_ready;

      // core reset asserted and released
      if (!rst_n && !case_core_low) begin
        note("6.1", case_outstanding > 0 ? "core_reset_in_traffic" : "core_reset_idle");
        if (case_outstanding > 0) note("7", "core_reset_ranges_in_flight");
        if (case_ack_waiting)     note("7", "core_reset_ack_waiting");
        if (drive_test_mode)      note("6.1", "resets_in_test_mode");
        note_reset_transfer("core");
        note_stall_end();
        case_core_edges = 0;
      end
      if (!rst_n) case_core_edges++;
      if (rst_n && case_core_low) begin
        note("6.1", case_core_edges <= 4 ? "core_reset_length_4" : bucket(case_core_edges, 4, 16, "core_reset_length"));
        case_core_rose_cycle = cycle;
        case_core_rose_ns    = $realtime;
      end

      // register reset asserted and released, timed in clk edges
      if (!reg_rst_n && !case_port_low) begin
        note("6.1", outstanding > 0 ? "port_reset_in_traffic" : "port_reset_idle");
        note_reset_transfer("port");
        case_port_edges = 0;
      end
      if (!reg_rst_n) case_port_edges++;
      if (reg_rst_n && case_port_low) begin
        note("6.1", case_port_edges * period_ns < REG_PERIOD * 4.5 ? "port_reset_length_4" : "port_reset_length_5_or_more");
        case_port_rose_ns = $realtime;
      end

      // both low together, and which is released first
      if (!rst_n && !reg_rst_n && !case_both) begin
        note("6.2", "both_resets");
        if (case_reg_req || case_reg_ack) note("6.2", "both_resets_in_transfer");
        case_both = 1;
      end
      if (case_both && rst_n != reg_rst_n)
        note("6.2", rst_n ? "both_resets_core_released_first" : "both_resets_port_released_first");
      if (case_both && (rst_n || reg_rst_n)) case_both = 0;

      case_core_low    = !rst_n;
      case_port_low    = !reg_rst_n;
      case_reg_req     = reg_req;
      case_reg_ack     = reg_ack;
      case_outstanding = outstanding;
      case_ack_waiting = ack_waiting;
    endfunction

    // The register transfer that a reset meets
    function void note_reset_transfer(string which);
      if (!case_reg_req && !case_reg_ack) return;
      note("6.2", {which, "_reset_", transfer_stage(which == "core" ? case_core_fell_ns : port_fell_ns)});
      if (case_request_command) note("6.2", {which, "_reset_in_command"});
    endfunction

    // Stage of the last request at a given time, as the port shows it. Cycle 1
    // starts at the first reg_clk edge that samples reg_req high, and the
    // transfer ends once reg_ack has risen.
    function string transfer_stage(realtime at);
      int edges = int'($floor((at - REG_PHASE + 0.001) / REG_PERIOD))
                - int'($floor((case_request_ns - REG_PHASE + 0.001) / REG_PERIOD));
      if (port_ack_rose_ns > case_request_ns && port_ack_rose_ns <= at) return "after_acknowledge";
      if (edges <= 0) return "before_request_taken";
      return edges < 5 ? $sformatf("in_transfer_cycle_%0d", edges) : "in_transfer_cycle_5_or_later";
    endfunction

    function string register_name(bit [7:0] addr);
      case (addr)
        CONTROL:    return "control";
        STATUS:     return "status";
        CONNECTION: return "connection";
        BASE:       return "base";
        COMMAND:    return "command";
        RANGES:     return "ranges";
        ACKS:       return "acks";
        MALFORMED:  return "malformed";
        STALLS:     return "stalls";
        default:    return addr == READ_ACK ? "read_ack" : addr > READ_ACK && addr <= READ_ACK + 4 ? "read_count"
                                            : "unlisted";
      endcase
    endfunction

    function void note_request(bit we, bit [7:0] addr, bit [31:0] wdata);
      bit traffic = outstanding > 0 || range_queue.size() > 0 || (source == SRC_STREAM && stream_left > 0);
      bit flight  = 0;

      case_request_ns      = $realtime;
      case_request_command = we && addr == COMMAND;
      if (we && addr == COMMAND && (wdata[1:0] == CMD_INITIALISE || wdata[1:0] == CMD_READ)) case_command_open = 1;
      if (we && addr == CONTROL) begin
        case_enable_open  = wdata[0];
        case_disable_open = !wdata[0];
      end
      if (reg_rst_n && $realtime - case_ack_low_ns < REG_PERIOD) note("2.4", "request_at_minimum_spacing");
      note("5.1", {we ? "write_" : "read_", register_name(addr)});
      if (!rst_n)                                        note("6.2", "request_in_core_reset");
      else if (cycle - case_core_rose_cycle < 140)       note("6.2", "request_in_sweep");
      if (rst_n && $realtime - case_core_rose_ns <= REG_PERIOD + period_ns)
        note("6.2", "request_first_cycle_after_core_reset");
      if (!reg_rst_n)                                    note("6.2", "request_in_port_reset");
      else if ($realtime - case_port_rose_ns <= REG_PERIOD + period_ns)
        note("6.2", "request_first_cycle_after_port_reset");
      if (addr >= RANGES && addr <= STALLS && !we)       note("5.3", traffic ? "counter_read_in_traffic" : "counter_read_idle");
      if (addr == STATUS && !we && outstanding > 0)      note("5.1", "read_status_in_flight");
      if (we && addr == CONTROL && wdata[31:3] != 0)     note("5.1", "write_control_reserved_bits");
      if (we && addr == CONNECTION && wdata[31:7] != 0)  note("5.1", "write_connection_reserved_bits");
      if (!(we && addr == COMMAND)) return;

      // commands
      foreach (events[i]) if (events[i].kind == EV_RANGE && events[i].conn == shadow_connection) flight = 1;
      if (wdata[31:2] != 0) note("5.2", "command_reserved_bits");
      if (ack_waiting)      note("5.2", "command_behind_held_output");
      case (wdata[1:0])
        CMD_NONE:  note("5.2", "command_code_0");
        CMD_SPARE: note("5.2", "command_code_3");
        default: begin
          string name = wdata[1:0] == CMD_INITIALISE ? "initialise" : "read";
          note("5.2", {name, traffic ? "_in_traffic" : "_idle"});
          if (flight) note("5.2", {name, "_connection_in_flight"});
        end
      endcase
      if (wdata[1:0] == CMD_INITIALISE) begin
        bit [31:0] jump = shadow_base - model_state(shadow_connection).ack;
        if (BANKS != 16 && jump >= 32'(2 * WINDOW) && jump <= -32'(2 * WINDOW)) note("4.6", "initialise_far_jump");
        if (shadow_base[5:0] != 0) note("5.2", "initialise_base_off_word");
        if (window_top(shadow_base) < {shadow_base[31:6], 6'd0}) note("5.2", "initialise_window_across_2_32");
        case_base[shadow_connection]  = shadow_base;
        case_fresh[shadow_connection] = 1;
      end
    endfunction

    // Called as each ACK is taken, before the reference moves the connection on
    function void note_range(event_t ev, bit [319:0] got);
      bit [6:0]    c     = ev.data[45:39];
      range_t      r     = unpack_range(ev.data);
      conn_state_t st    = model_state(c);
      conn_state_t next;
      bit [319:0]  want;
      bit [31:0]   top   = window_top(st.ack);
      bit [31:0]   span  = top - st.ack;
      bit [31:0]   first_accepted;
      bit [31:0]   last_accepted;
      int          duplicate = 0;
      int          beyond    = 0;
      int          accepted  = 0;
      int          received  = 0;
      int          retired;
      int          aged      = 0;
      int          absorbed  = 0;
      int          kept      = 0;
      longint      distance  = ev.cycle - case_take[c];
      bit          earlier   = case_taken[c] && distance > 0;
      bit          flagged   = got[7];

      // stream and format
      if (ev.cycle == case_last_take + 1) note("2.2", "range_back_to_back");
      if (BANKS != 16 && earlier && distance == 1 && top < {st.ack[31:6], 6'd0}
          && case_stalls_at[ev.cycle % 4096] == case_stalls_at[case_take[c] % 4096]
          && process(st, ev.data, want).ack != st.ack)
        note("4.6", "window_moved_back_to_back_across_2_32");
      case_last_take = ev.cycle;
      note("2.3", cycle - ev.cycle == LATENCY ? "ack_latency_8" : "ack_latency_above_8");
      if (r.length == 0)        note("3.1", "malformed_length_0");
      else if (r.length == 127) note("3.1", "malformed_length_127");
      else if (r.length > 64)   note("3.1", "malformed_length_65_to_126");
      else                      note("3.1", r.length == 1 ? "length_1" : r.length == 64 ? "length_64" : "length_2_to_63");
      if (ev.data[63:46] != 0) note("3.1", malformed(r.length) ? "reserved_bits_set_malformed" : "reserved_bits_set");
      if (c == 0)   note("3.1", "connection_0");
      if (c == 127) note("3.1", "connection_127");
      note("3.2", $sformatf("ack_blocks_%0d", got[10:8]));
      for (int i = 0; i < 4; i++)
        if (i < got[10:8] && got[96 + 64*i +: 32] < got[64 + 64*i +: 32]) note("3.2", "ack_block_across_2_32");
      if (top < {st.ack[31:6], 6'd0}) note("4.1", "window_across_2_32");
      if (BANKS != 16 && top < {st.ack[31:6], 6'd0})
        note("4.6", $sformatf("window_across_2_32_offset_%0d", bank_of(hyps[c][0], st.ack[31:6])));
      if (BANKS != 16 && !malformed(r.length)) begin
        bit [31:0] low  = r.first - top;
        bit [31:0] high = r.first + 32'(r.length) - top;
        if (high == 0)                               note("4.6", "range_ends_at_top");
        if (low == 32'hFFFF_FFFF)                    note("4.6", "range_starts_below_top");
        if (low[31] && !high[31] && high != 0)       note("4.6", "range_across_top");
        if (low == 0)                                note("4.6", "range_starts_at_top");
        if (!low[31] && low >= 32'(WINDOW) && low < 32'h8000_0000 - 32'(WINDOW))
          note("4.6", "range_far_beyond_top");
      end

      // one slot apart is back to back
      if (earlier) begin
        if (case_stalls_at[ev.cycle % 4096] != case_stalls_at[case_take[c] % 4096] || distance > 4000)
          note("7", "same_connection_across_backpressure");
        else
          note("7", distance <= 6 ? $sformatf("same_connection_distance_%0d", distance) : "same_connection_distance_7_or_more");
      end
      if (window_open && window_conn == c) note("7", "range_meets_command_same_connection");

      // segment classes
      if (!malformed(r.length)) begin
        if (r.first + 32'(r.length) - 1 < r.first) note("3.1", "range_across_2_32");
        for (int i = 0; i < r.length; i++) begin
          bit [31:0] s = r.first + i;
          bit [31:0] d = s - st.ack;
          if (d == 32'h8000_0000) note("4.2", "duplicate_at_2_31");
          if (d == 32'h7FFF_FFFF) note("4.2", "beyond_at_2_31_less_1");
          if (d[31])
            duplicate++;
          else if (d >= span)
            beyond++;
          else begin
            if (accepted == 0) first_accepted = s;
            last_accepted = s;
            accepted++;
            if (st.received[s[9:0]]) received++;
          end
        end
        if (duplicate > 0 && accepted > 0)      note("4.2", "duplicate_and_accepted");
        else if (accepted > 0 && beyond > 0)    note("4.2", "accepted_and_beyond");
        else if (duplicate > 0 && beyond > 0)   note("4.2", "beyond_and_duplicate");
        else note("4.2", accepted > 0 ? "accepted_only" : duplicate > 0 ? "duplicate_only" : "beyond_only");
        if (accepted > 0 && first_accepted[31:6] != last_accepted[31:6]) begin
          note("4.2", "accepted_across_bank_boundary");
          if (bank_of(hyps[c][0], first_accepted[31:6]) == BANKS - 1)
            note("4.2", $sformatf("accepted_across_bank_%0d_to_0", BANKS - 1));
        end
        if (accepted > 0 && received == accepted) note("4.2", "accepted_already_received");
      end else if (st.count > 0)
        note("4.2", "malformed_with_list");

      // acknowledgment and retirement
      next    = process(st, ev.data, want);
      retired = int'(next.ack[31:6] - st.ack[31:6]);
      if (next.ack == st.ack)                            note("4.2", "ack_unchanged");
      else if (retired == 0)                             note("4.2", "ack_within_word");
      else if (retired == 1 || retired == BANKS)         note("4.2", $sformatf("words_retired_%0d", retired));
      else if (retired <= 4)                             note("4.2", "words_retired_2_to_4");
      else                                               note("4.2", $sformatf("words_retired_5_to_%0d", BANKS - 1));
      if (next.ack < st.ack)                             note("4.1", "ack_across_2_32");
      if (next.ack == top)                               note("4.2", "ack_at_window_top");
      if (accepted > 0 && next.ack - st.ack > last_accepted + 1 - st.ack) note("4.2", "ack_past_range");

      // list
      for (int i = 0; i < st.count; i++) begin
        if (!lies_above(st.left[i], next.ack)) aged++;
        else if (accepted > 0 && lies_above(first_accepted, next.ack)
                 && above(st.left[i], next.ack) >= above(next.left[0], next.ack)
                 && above(st.right[i], next.ack) <= above(next.right[0], next.ack)) begin
          absorbed++;
          if (i > 0 && st.left[i] == next.left[0] && st.right[i] == next.right[0]) note("4.2", "block_moved_to_front");
        end else kept++;
      end
      if (aged > 0) note("4.2", $sformatf("blocks_aged_%0d", aged));
      if (accepted > 0 && lies_above(first_accepted, next.ack)) begin
        note("4.2", "block_new");
        if (next.left[0] != first_accepted)      note("4.2", "block_extends_left");
        if (next.right[0] != last_accepted + 1)  note("4.2", "block_extends_right");
        if (next.right[0] == top)                note("4.2", "block_right_at_top");
        if (absorbed > 0) note("4.2", absorbed == 1 ? "block_absorbs_1" : "block_absorbs_2_or_more");
        if (kept == 4)    note("4.2", "list_full_fifth_block");
      end else if (st.count > 0 && aged == 0)
        note("4.2", "list_kept_without_new_block");

      // D-SACK and three-block ACKs, from the flag and the block count
      if (!malformed(r.length) && duplicate == r.length) begin
        if (case_fresh[c] && st.ack == case_base[c])
          note(flagged ? "4.4" : "4.2", flagged ? "dsack_below_initialise_base" : "duplicate_below_initialise_base");
        if (flagged) begin
          note("4.4", $sformatf("dsack_list_%0d", st.count));
          if (r.first + 32'(r.length) < r.first) note("4.4", "dsack_right_edge_across_2_32");
          if (earlier && case_moved[c] && distance <= 6)
            note("4.4", $sformatf("dsack_behind_advance_%0d", distance));
        end
      end
      if (!flagged && want[10:8] == 4 && got[10:8] == 3) note("4.5", "limit3_cut");
      if (case_cut[c] && got[10:8] == 4)                 note("4.5", "limit3_fourth_block_shown_again");
      if (!flagged) case_cut[c] = want[10:8] == 4 && got[10:8] == 3;

      case_taken[c] = 1;
      case_take[c]  = ev.cycle;
      case_moved[c] = next.ack != st.ack;
      if (next.ack != st.ack) case_fresh[c] = 0;
    endfunction

    function void print_cases();
      note_stall_end();
      if (case_order.size() == 0) declare_cases();
      foreach (case_order[i])
        $display("CASE %s %s %0d", case_section[case_order[i]], case_order[i], case_count[case_order[i]]);
    endfunction

    task finish_pass();
      stop_stream();
      ack_ready_pct = 100;
      drain();
      if (window_open) fail("a command window is still open at the end");
      writes_settled();
      $display("ranges %0d, acks %0d, largest latency %0d cycles, %0d cycles", ranges_total, acks_total, max_latency, cycle);
      print_cases();
      $display("BENCH PASS");
      $finish;
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    // -----------------------------------------------------------------------
    // Shared checks
    // -----------------------------------------------------------------------

    task expect_logged(int k, bit [6:0] c, bit [31:0] a, bit [31:0] edges [$], string what);
      bit [319:0] want = '0;
      want[6:0]   = c;
      want[10:8]  = 3'(edges.size() / 2);
      want[47:16] = a;
      for (int i = 0; i < edges.size() / 2; i++) begin
        want[64 + 64*i +: 32] = edges[2*i];
        want[96 + 64*i +: 32] = edges[2*i + 1];
      end
      if (k >= ack_log.size()) fail($sformatf("%s: only %0d ACKs logged", what, ack_log.size()));
      if (ack_log[k] != want)
        fail($sformatf("%s: %s; got {%s}, expected {%s}", what, ack_difference(ack_log[k], want),
                       ack_text(ack_log[k]), ack_text(want)));
    endtask

    task expect_read(bit [6:0] c, bit [31:0] a, bit [31:0] c0, bit [31:0] c1, bit [31:0] c2, bit [31:0] c3);
      bit [31:0] want [5] = '{a, c0, c1, c2, c3};
      read_connection(c);
      for (int k = 0; k < 5; k++) reg_expect(READ_ACK + 8'(k), want[k], $sformatf("READ of connection %0d", c));
    endtask

    function void clear_logs();
      ack_log.delete();
      take_log.delete();
    endfunction

    task expect_back_to_back(int from, int to, string what);
      for (int i = from + 1; i <= to; i++)
        if (take_log[i] != take_log[i - 1] + 1)
          fail($sformatf("%s: range %0d taken at cycle %0d, the one before at %0d, not back to back",
                         what, i, take_log[i], take_log[i - 1]));
    endtask

    task expect_counters_exact();
      reg_expect(RANGES,    n_ranges,    "RANGES");
      reg_expect(ACKS,      n_acks,      "ACKS");
      reg_expect(MALFORMED, n_malformed, "MALFORMED");
      reg_expect(STALLS,    n_stalls,    "STALLS");
    endtask

    // -----------------------------------------------------------------------
    // workload
    // -----------------------------------------------------------------------

    task test_workload();
      longint start_cycle;
      longint end_cycle;
      longint start_count;
      longint end_count;
      real    start_ns;
      real    end_ns;
      real    rate;

      start_up();
      enable();
      pick           = PICK_WIDE;
      wide_conns     = 96;
      hold_pct       = 8;
      max_held       = 3;
      odd_pct        = 2;
      ack_ready_pct  = 100;
      valid_gap_pct  = 0;
      strict_latency = 1;
      stream_left    = 4000;
      source         = SRC_STREAM;

      while (ranges_total == 0) wait_cycles(1);
      wait_cycles(100);
      start_cycle = cycle;
      start_count = ranges_total;
      start_ns    = $realtime;
      wait_cycles(3500);
      end_cycle   = cycle;
      end_count   = ranges_total;
      end_ns      = $realtime;
      rate = real'(end_count - start_count) * 1000.0 / (real'(end_cycle - start_cycle) * period_ns);
      if (end_count - start_count != end_cycle - start_cycle)
        fail($sformatf("%0d ranges taken in %0d cycles of steady load, expected one every cycle",
                       end_count - start_count, end_cycle - start_cycle));

      stop_stream();
      drain();
      strict_latency = 0;
      reg_expect(STATUS, 32'h1, "STATUS after the workload");
      expect_counters_exact();
      for (int i = 0; i < 4; i++) read_connection(7'(below(96)));

      if (max_latency > LATENCY_LIMIT)
        fail($sformatf("largest latency %0d cycles, the limit is %0d", max_latency, LATENCY_LIMIT));
      $display("FIGURE range_rate_mrps %0.1f", rate);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE steady_start_ns %0.1f", start_ns);
      $display("FIGURE steady_end_ns %0.1f", end_ns);
    endtask

    // -----------------------------------------------------------------------
    // burst
    // -----------------------------------------------------------------------

    task test_burst();
      start_up();
      enable();

      // full rate
      pick           = PICK_ONE;
      one_conn       = 9;
      hold_pct       = 15;
      max_held       = 7;
      odd_pct        = 3;
      strict_latency = 1;
      stream_left    = 2500;
      source         = SRC_STREAM;
      drain();
      strict_latency = 0;
      read_connection(9);

      // gaps and backpressure
      ack_ready_pct  = 50;
      valid_gap_pct  = 10;
      withdraw_pct   = 5;
      stream_left    = 800;
      drain();

      // across the sequence wrap
      initialise(9, 32'hFFFF_F000 + below(64));
      ack_ready_pct  = 100;
      valid_gap_pct  = 0;
      withdraw_pct   = 0;
      stream_left    = 1200;
      drain();
      if (model_state(9).ack > 32'h1000_0000)
        fail($sformatf("burst did not cross the wrap, A is %0d", model_state(9).ack));
      read_connection(9);
      expect_counters_exact();
    endtask

    // -----------------------------------------------------------------------
    // random
    // -----------------------------------------------------------------------

    function bit [31:0] random_base(bit [6:0] c);
      case (below(4))
        0: return model_state(c).ack + below(4096) - 2048;
        1: return random32();
        2: return 32'hFFFF_FFFF - below(3000);
        default: return below(100);
      endcase
    endfunction

    task random_register_op();
      bit [6:0]  c = chance(70) ? hot[below(4)] : 7'(below(CONNECTIONS));
      bit [31:0] v;
      case (below(10))
        0, 1: initialise(c, random_base(c), chance(50));
        2, 3: read_connection(c, chance(50));
        4:    check_counter(RANGES + 8'(below(4)));
        5: begin
          reg_read(STATUS, v);
          check_status(v, "during traffic");
        end
        6: begin
          reg_write(CONTROL, 0);
          wait_cycles(20 + below(80));
          enable();
        end
        7: reg_write(COMMAND, {30'd0, chance(50) ? CMD_NONE : CMD_SPARE});
        8: begin
          reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION during traffic");
          reg_expect(BASE, shadow_base, "BASE during traffic");
          reg_expect(CONTROL, 32'd1, "CONTROL during traffic");
        end
        default: check_counters();
      endcase
    endtask

    task random_backpressure();
      while (source == SRC_STREAM && stream_left > 0) begin
        case (below(6))
          0:       ack_ready_pct = 100;
          1:       ack_ready_pct = 90;
          2:       ack_ready_pct = 60;
          3:       ack_ready_pct = 30;
          4:       ack_ready_pct = 0;
          default: ack_ready_pct = 75;
        endcase
        wait_cycles(ack_ready_pct == 0 ? 20 + below(120) : 50 + below(400));
      end
      ack_ready_pct = 100;
    endtask

    task test_random();
      start_up();
      enable();
      pick          = PICK_HOT;
      for (int i = 0; i < 4; i++) hot[i] = 7'(below(CONNECTIONS));
      hold_pct      = 20;
      max_held      = 6;
      odd_pct       = 10;
      valid_gap_pct = 5 + below(25);
      withdraw_pct  = 3;
      stream_left   = 5000;
      source        = SRC_STREAM;
      fork
        random_backpressure();
      join_none
      while (stream_left > 0) begin
        random_register_op();
        wait_reg_cycles(below(8));
      end
      stop_stream();
      ack_ready_pct = 100;
      drain();
      for (int i = 0; i < 4; i++) read_connection(hot[i]);
      expect_counters_exact();
      reg_expect(STATUS, 32'h1, "STATUS when idle");
    endtask

    // -----------------------------------------------------------------------
    // edges
    // -----------------------------------------------------------------------

    // Blocks from the base word of a window at the last bank up to an open
    // segment in each bank of the next group, so that the right edge lies in a
    // bank below the base bank. Each case moves A on to the last bank of the
    // next group. A group is one window of words from a word in bank 0.
    task run_to_wrapped_bank(bit [6:0] c);
      bit [31:0] group = 32'hFFFF_E000;
      bit [31:0] last  = 32'(WINDOW - 64);
      bit [31:0] base  = group + last + 5;
      bit [31:0] lead  = BANKS == 16 ? 0 : last + 5;
      bit [31:0] acks [15];
      bit [31:0] lefts [15];
      bit [31:0] rights [15];
      int        index [15];

      // INITIALISE puts its base word in bank 0, so at 12 banks A is moved up
      // to the last bank first. No time passes while the queue fills, so its
      // size numbers each ACK.
      initialise(c, base - lead);
      if (lead != 0) begin
        send_span(c, base - lead, base);
        drain();
      end
      clear_logs();
      for (int bank = 0; bank < BANKS - 1; bank++) begin
        bit [31:0] finish = group + last + 40 + 32'(bank % 20);
        bit [31:0] open   = group + 32'(WINDOW + 64 * bank + (9 * bank + 1) % 64);
        bit [31:0] next   = group + 32'(WINDOW) + last + 32'((3 * bank) % 30);
        send_span(c, finish, open);
        send(c, finish - 1, 1);
        index[bank]  = range_queue.size() - 1;
        acks[bank]   = base;
        lefts[bank]  = finish - 1;
        rights[bank] = open;
        send_span(c, base, finish - 1);
        send_span(c, open, next);
        base  = next;
        group += 32'(WINDOW);
      end
      drain();

      for (int bank = 0; bank < BANKS - 1; bank++)
        expect_logged(index[bank], c, acks[bank], '{lefts[bank], rights[bank]},
                      $sformatf("run to an open segment in bank %0d above a window at bank %0d", bank, BANKS - 1));
    endtask

    // A' reaching the window top, then the word just above the old top filled
    // by one range, for a window at every bank. That range follows 0, 3 or 6
    // cycles later.
    task top_word_filled(bit [6:0] c);
      bit [31:0] start = model_state(c).ack;
      bit [31:0] a     = start;

      if (start[5:0] != 0) fail($sformatf("connection %0d starts the top-word cases off a word, A is %0d", c, start));
      clear_logs();
      for (int bank = 0; bank < BANKS; bank++) begin
        send_span(c, a + 64, a + 32'(WINDOW));
        send(c, a, 64);
        send(c, a + 32'(WINDOW), 64, 3 * (bank % 3));
        a += 32'(WINDOW + 64);
      end
      drain();

      a = start;
      for (int bank = 0; bank < BANKS; bank++) begin
        expect_logged((BANKS + 1) * bank + BANKS - 1, c, a + 32'(WINDOW), '{},
                      $sformatf("window at bank %0d filled", bank));
        expect_logged((BANKS + 1) * bank + BANKS, c, a + 32'(WINDOW + 64), '{},
                      $sformatf("word above the top at bank %0d", bank));
        a += 32'(WINDOW + 64);
      end
    endtask

    // A range beyond the top right behind another range of its connection, in
    // each bank of the next group. The range above its offset in the window
    // then shows that none of its segments was taken.
    task beyond_right_behind(bit [6:0] c);
      bit [31:0] base = model_state(c).ack;
      bit [31:0] edges [$];

      if (base[5:0] != 0 || bank_of(hyps[c][0], base[31:6]) != 0)
        fail($sformatf("connection %0d starts the beyond-top cases off bank 0, A is %0d", c, base));
      clear_logs();
      send(c, base - 64, 10);
      for (int bank = 0; bank < BANKS; bank++) begin
        bit [31:0] low = base + 32'(64 * bank + 5 + (7 * bank) % 40);
        send(c, low + 32'(WINDOW), 10);
        send(c, low + 10, 10);
      end
      drain();
      expect_back_to_back(0, 2 * BANKS, "ranges beyond the top");

      for (int bank = 0; bank < BANKS; bank++) begin
        bit [31:0] low = base + 32'(64 * bank + 5 + (7 * bank) % 40);
        expect_logged(2 * bank + 1, c, base, edges, $sformatf("beyond the top in bank %0d", bank));
        edges.push_front(low + 20);
        edges.push_front(low + 10);
        if (edges.size() > 8) edges = edges[0:7];
        expect_logged(2 * bank + 2, c, base, edges, $sformatf("above the beyond offset in bank %0d", bank));
      end
    endtask

    task test_edges();
      start_up();
      enable();

      // worked example of the function section, or of the derivative's window
      if (WINDOW == 1024) begin
        clear_logs();
        send(5, 10, 10);
        send(5, 30, 10);
        send(5, 0, 10);
        send(5, 20, 10);
        send(5, 1100, 10);
        send(5, 1000, 30);
        send(5, 5, 10);
        drain();
        expect_logged(0, 5, 0,  '{10, 20},           "example [10,20)");
        expect_logged(1, 5, 0,  '{30, 40, 10, 20},   "example [30,40)");
        expect_logged(2, 5, 20, '{30, 40},           "example [0,10)");
        expect_logged(3, 5, 40, '{},                 "example [20,30)");
        expect_logged(4, 5, 40, '{},                 "example [1100,1110)");
        expect_logged(5, 5, 40, '{1000, 1024},       "example [1000,1030)");
        expect_logged(6, 5, 40, '{1000, 1024},       "example [5,15)");
        expect_read(5, 40, 7, 10, 16, 0);
      end else begin
        clear_logs();
        send(5, 10, 10);
        send(5, 760, 20);
        send(5, 800, 10);
        send(5, 0, 10);
        send(5, 20, 44);
        send(5, 768, 12);
        drain();
        expect_logged(0, 5, 0,  '{10, 20},           "example [10,20)");
        expect_logged(1, 5, 0,  '{760, 768, 10, 20}, "example [760,780)");
        expect_logged(2, 5, 0,  '{760, 768, 10, 20}, "example [800,810)");
        expect_logged(3, 5, 20, '{760, 768},         "example [0,10)");
        expect_logged(4, 5, 64, '{760, 768},         "example [20,64)");
        expect_logged(5, 5, 64, '{760, 780},         "example [768,780)");
        expect_read(5, 64, 6, 0, 22, 0);
      end
      note("4.3", "worked_example");

      // window top, A' reaching the top, stale segments of the old window
      begin
        bit [31:0] top  = 32'(WINDOW);
        int        fill = 0;
        clear_logs();
        send(6, top - 1, 1);
        send(6, top - 4, 10);
        send(6, top, 1);
        send(6, 0, 64);
        send(6, top, 64);
        send(6, top + 64, 1);
        for (bit [31:0] s = 64; s < top - 4; s += 64) begin
          send(6, s, (top - 4 - s) < 64 ? 7'(top - 4 - s) : 7'd64);
          fill++;
        end
        send(6, top + 64, 12);
        send(6, 2 * top + 63, 1);
        send(6, 2 * top + 64, 1);
        send(6, 2 * top + 52, 1);
        send(6, 2 * top + 53, 10);
        drain();
        expect_logged(0, 6, 0,  '{top - 1, top}, $sformatf("top [%0d,%0d)", top - 1, top));
        expect_logged(1, 6, 0,  '{top - 4, top}, $sformatf("top [%0d,%0d)", top - 4, top + 6));
        expect_logged(2, 6, 0,  '{top - 4, top}, $sformatf("top [%0d,%0d)", top, top + 1));
        expect_logged(3, 6, 64, '{top - 4, top}, "top [0,64)");
        expect_logged(4, 6, 64, '{top - 4, top + 64}, $sformatf("top [%0d,%0d)", top, top + 64));
        expect_logged(5, 6, 64, '{top - 4, top + 64}, $sformatf("top [%0d,%0d)", top + 64, top + 65));
        expect_logged(5 + fill, 6, top + 64, '{}, "top filled to the top");
        expect_logged(6 + fill, 6, top + 76, '{}, $sformatf("top [%0d,%0d)", top + 64, top + 76));
        expect_logged(7 + fill, 6, top + 76, '{2 * top + 63, 2 * top + 64},
                      $sformatf("top [%0d,%0d)", 2 * top + 63, 2 * top + 64));
        expect_logged(8 + fill, 6, top + 76, '{2 * top + 63, 2 * top + 64},
                      $sformatf("top [%0d,%0d)", 2 * top + 64, 2 * top + 65));
        expect_logged(9 + fill, 6, top + 76, '{2 * top + 52, 2 * top + 53, 2 * top + 63, 2 * top + 64},
                      $sformatf("top [%0d,%0d)", 2 * top + 52, 2 * top + 53));
        expect_logged(10 + fill, 6, top + 76, '{2 * top + 52, 2 * top + 64},
                      $sformatf("top [%0d,%0d)", 2 * top + 53, 2 * top + 63));
        read_connection(6);
      end

      // acknowledgment off the word boundary
      clear_logs();
      initialise(7, 100);
      send(7, 32'(WINDOW + 63), 1);
      send(7, 32'(WINDOW + 64), 1);
      send(7, 99, 2);
      send(7, 40, 64);
      drain();
      expect_logged(0, 7, 100, '{WINDOW + 63, WINDOW + 64}, $sformatf("base 100 [%0d,%0d)", WINDOW + 63, WINDOW + 64));
      expect_logged(1, 7, 100, '{WINDOW + 63, WINDOW + 64}, $sformatf("base 100 [%0d,%0d)", WINDOW + 64, WINDOW + 65));
      expect_logged(2, 7, 101, '{WINDOW + 63, WINDOW + 64}, "base 100 [99,101)");
      expect_logged(3, 7, 104, '{WINDOW + 63, WINDOW + 64}, "base 100 [40,104)");
      expect_read(7, 104, 4, 62, 1, 0);

      // duplicate and beyond-window limits
      clear_logs();
      initialise(8, 1000);
      send(8, 1000 + 32'h8000_0000, 1);
      send(8, 1000 + 32'h7FFF_FFFF, 1);
      send(8, 1000 + 32'h8000_0000 - 32, 64);
      send(8, 999, 1);
      send(8, 990, 20);
      send(8, 0, 64);
      send(8, 32'(959 + WINDOW), 64);
      drain();
      expect_logged(4, 8, 1010, '{},            "limits [990,1010)");
      expect_logged(6, 8, 1010, '{959 + WINDOW, 960 + WINDOW}, "limits at the top");
      expect_read(8, 1010, 7, 1 + 32 + 1 + 10 + 64, 1 + 32 + 63, 0);

      // old ranges at each power of two below A, all duplicate
      for (int k = 6; k < 31; k++) send(15, 32'd0 - (32'd1 << k) - 3, 64);
      drain();
      expect_read(15, 0, 25, 25 * 64, 0, 0);

      // sequence wrap, with the top at one window less a word
      begin
        bit [31:0] top = 32'(WINDOW - 64);
        clear_logs();
        initialise(10, 32'hFFFF_FFC0);
        send(10, 32'hFFFF_FFF0, 32);
        send(10, top - 1, 1);
        send(10, top, 1);
        send(10, 32'hFFFF_FFC0, 48);
        send(10, top, 64);
        send(10, 32'hFFFF_FFFF, 2);
        send(10, 32'h10, 64);
        drain();
        expect_logged(0, 10, 32'hFFFF_FFC0, '{32'hFFFF_FFF0, 32'h10}, "wrap first");
        expect_logged(1, 10, 32'hFFFF_FFC0, '{top - 1, top, 32'hFFFF_FFF0, 32'h10}, "wrap at the top");
        expect_logged(2, 10, 32'hFFFF_FFC0, '{top - 1, top, 32'hFFFF_FFF0, 32'h10}, "wrap beyond");
        expect_logged(3, 10, 32'h10, '{top - 1, top}, "wrap filled");
        expect_logged(4, 10, 32'h10, '{top - 1, top + 64}, "wrap window moved");
        expect_logged(5, 10, 32'h10, '{top - 1, top + 64}, "wrap duplicate");
        expect_logged(6, 10, 32'h50, '{top - 1, top + 64}, "wrap advance");
        read_connection(10);
        clear_logs();
        initialise(11, 32'hFFFF_FFFA);
        send(11, 32'hFFFF_FFFA, 10);
        send(11, top, 1);
        drain();
        expect_logged(0, 11, 32'h4, '{}, "wrap off the boundary");
        expect_logged(1, 11, 32'h4, '{top, top + 1}, "wrap window top");
        read_connection(11);
      end

      // list order, cut to four, retirement
      clear_logs();
      for (int i = 1; i <= 5; i++) send(12, 10 * i, 2);
      send(12, 12, 8);
      send(12, 40, 1);
      send(12, 0, 10);
      send(12, 22, 8);
      send(12, 60, 1);
      send(12, 70, 0);
      send(12, 32, 8);
      send(12, 42, 8);
      send(12, 50, 10);
      drain();
      expect_logged(3, 12, 0,  '{40, 42, 30, 32, 20, 22, 10, 12}, "list four");
      expect_logged(4, 12, 0,  '{50, 52, 40, 42, 30, 32, 20, 22}, "list cut");
      expect_logged(5, 12, 0,  '{10, 22, 50, 52, 40, 42, 30, 32}, "list merge");
      expect_logged(6, 12, 0,  '{40, 42, 10, 22, 50, 52, 30, 32}, "list again");
      expect_logged(7, 12, 22, '{40, 42, 50, 52, 30, 32}, "list retire");
      expect_logged(8, 12, 32, '{40, 42, 50, 52}, "list retire two");
      expect_logged(9, 12, 32, '{60, 61, 40, 42, 50, 52}, "list new");
      expect_logged(10, 12, 32, '{60, 61, 40, 42, 50, 52}, "list malformed");
      expect_logged(11, 12, 42, '{60, 61, 50, 52}, "list retire three");
      expect_logged(12, 12, 52, '{60, 61}, "list retire four");
      expect_logged(13, 12, 61, '{}, "list emptied");

      // malformed ranges
      clear_logs();
      send(13, 100, 10);
      send_raw(pack_range(13, 5, 0, 18'h3FFFF));
      send_raw(pack_range(13, 200, 65));
      send_raw(pack_range(13, 0, 127, 18'h15555));
      send_raw(pack_range(127, 0, 0));
      send(13, 200, 10);
      send(13, 105, 1);
      drain();
      expect_logged(1, 13, 0, '{100, 110}, "malformed length 0");
      expect_logged(2, 13, 0, '{100, 110}, "malformed length 65");
      expect_logged(3, 13, 0, '{100, 110}, "malformed length 127");
      expect_logged(4, 127, 0, '{}, "malformed on connection 127");
      expect_logged(6, 13, 0, '{100, 110, 200, 210}, "existing block again");
      expect_read(13, 0, 6, 0, 0, 3);
      expect_read(127, 0, 1, 0, 0, 1);

      // right edge held at the top
      clear_logs();
      send(14, 32'(WINDOW - 24), 64);
      send(14, 32'(WINDOW - 64), 60);
      drain();
      expect_logged(0, 14, 0, '{WINDOW - 24, WINDOW}, "edge at the top");
      expect_logged(1, 14, 0, '{WINDOW - 64, WINDOW}, "run up to the top");
      read_connection(14);

      // run up to the top from each end word, with every word before it open,
      // for every base bank, with a third of the windows just below 2^32. At
      // 12 banks A is first moved up to the base bank by whole words.
      for (int bank = 0; bank < BANKS; bank++)
        for (int offset = 1; offset < BANKS; offset++) begin
          bit [6:0]  c      = 7'(110 + bank);
          bit [31:0] group  = (bank + offset) % 3 == 0 ? 32'hFFFF_F800 : 32'(1024 * ((bank * offset) % 5));
          bit [31:0] base   = group + 32'(64 * bank);
          bit [31:0] top    = base + 32'(WINDOW);
          bit [31:0] finish = base + 32'(64 * offset + (7 * offset) % 60) + 1;
          bit [31:0] next   = finish;
          int        lead   = BANKS == 16 ? 0 : bank;
          int        fill   = lead;
          initialise(c, base - 32'(64 * lead));
          clear_logs();
          send_span(c, base - 32'(64 * lead), base);
          while (next != top) begin
            bit [31:0] length = (top - next) < 64 ? top - next : 64;
            send(c, next, 7'(length));
            next += length;
            fill++;
          end
          send(c, finish - 1, 1);
          drain();
          expect_logged(fill, c, base, '{finish - 1, top},
                        $sformatf("run to the top from word %0d of a window at bank %0d", offset, bank));
        end

      window_filled(17);
      one_open_segment(16);

      // three and then four blocks passed by one range
      clear_logs();
      for (int i = 1; i <= 3; i++) send(40, 32'(10 * i), 2);
      send(40, 100, 2);
      send(40, 0, 64);
      for (int i = 0; i < 4; i++) send(40, 32'(74 + 10 * i), 2);
      send(40, 64, 64);
      drain();
      expect_logged(4, 40, 64, '{100, 102}, "three blocks passed");
      expect_logged(8, 40, 64, '{104, 106, 94, 96, 84, 86, 74, 76}, "four blocks above A");
      expect_logged(9, 40, 128, '{}, "four blocks passed");
      expect_counters_exact();
    endtask

    // Ranges of at most 64 segments over [from, to)
    function void send_span(bit [6:0] c, bit [31:0] from, bit [31:0] to);
      while (from != to) begin
        bit [31:0] length = (to - from) < 64 ? to - from : 64;
        send(c, from, 7'(length));
        from += length;
      end
    endfunction

    // A' reaching the window top, with the ranges right behind crossing the old
    // top, for a window at every bank. In the second round the range across
    // the top waits three cycles, and in the third A' stops at one open
    // segment in the top word.
    task window_filled(bit [6:0] c);
      for (int round = 0; round < 3; round++)
        for (int bank = 0; bank < BANKS; bank++) begin
          bit [31:0] base  = 32'(1024 * (1 + bank + 16 * round) + 64 * bank + (5 * bank) % 64);
          bit [31:0] top   = {base[31:6], 6'd0} + 32'(WINDOW);
          bit [31:0] below = 32'(1 + (7 * bank) % 40);
          bit [31:0] above = 32'(1 + (11 * bank + round) % 23);
          bit [31:0] open  = round == 2 ? top - 1 - 32'((13 * bank) % 64) : top;
          bit [31:0] lead  = BANKS == 16 ? 0 : 32'(64 * bank);
          initialise(c, base - lead);
          send_span(c, base - lead, base);
          send_span(c, base + 1, open);
          if (open != top) send_span(c, open + 1, top);
          send(c, base, 1);
          send(c, top - below, 7'(below + above), round == 0 ? 0 : 3);
          send(c, top + above, 7'(20 + bank));
          send(c, top + above + 21 + bank, 5);
          drain();
        end
    endtask

    // A word left with one open segment, by the high part of a range, by the
    // low part of a range, or by earlier ranges with an old range behind them,
    // and filled by the range right behind, for every bank and segment. Then
    // blocks that end at an open segment or start just above one.
    task one_open_segment(bit [6:0] c);
      bit [31:0] a = model_state(c).ack;
      int        order [$];

      // even banks, then odd ones
      for (int bank = 0; bank < BANKS; bank += 2) order.push_back(bank);
      for (int bank = 1; bank < BANKS; bank += 2) order.push_back(bank);

      if (a[5:0] != 0) fail($sformatf("connection %0d starts the open-segment cases off a word, A is %0d", c, a));
      for (int open = 0; open < 64; open++) begin
        // high part of a range, from the word below
        if (open > 0)
          foreach (order[i]) begin
            bit [31:0] word;
            a = to_bank(c, a, order[i] - 1);
            word = a + 64;
            send(c, a, 7'(open));
            if (open < 63) send(c, word + open + 1, 7'(63 - open));
            send(c, a + open, 64);
            send(c, word + open, 1);
            a = word + 64;
          end

        // low part of a range, into the word above
        if (open < 63)
          foreach (order[i]) begin
            a = to_bank(c, a, order[i]);
            if (open > 0) send(c, a, 7'(open));
            send(c, a + open + 1, 64);
            send(c, a + open, 1);
            send(c, a + 64 + open + 1, 7'(63 - open));
            a += 128;
          end

        // earlier ranges, then an old range
        for (int bank = 0; bank < BANKS; bank++) begin
          a = to_bank(c, a, bank);
          if (open > 0) send(c, a, 7'(open));
          if (open < 63) send(c, a + open + 1, 7'(63 - open));
          send(c, a - 200, 8);
          send(c, a + open, 1);
          a += 64;
        end

        // blocks on both sides of the open segment, above A, the lower one
        // first and then the upper one first
        for (int upper_first = 0; upper_first < 2; upper_first++)
          foreach (order[i]) begin
            bit [31:0] word;
            int        upper = open < 60 ? 3 : 63 - open;
            a = to_bank(c, a, order[i] - 1);
            word = a + 64;
            if (upper_first && upper > 0) send(c, word + open + 1, 7'(upper));
            send(c, word + open - 3, 3);
            if (!upper_first && upper > 0) send(c, word + open + 1, 7'(upper));
            send(c, a, 64);
            send(c, word, 64);
            a = word + 64;
          end
        drain();
      end
      if (model_state(c).ack != a)
        fail($sformatf("open-segment cases ended with A %0d on connection %0d, expected %0d", model_state(c).ack, c, a));
    endtask

    // Whole words from a until the next word lies in the bank, in the map of
    // the connection's last INITIALISE
    function bit [31:0] to_bank(bit [6:0] c, bit [31:0] a, int bank);
      while (bank_of(hyps[c][0], a[31:6]) != (bank + BANKS) % BANKS) begin
        send(c, a, 64);
        a += 64;
      end
      return a;
    endfunction

    // -----------------------------------------------------------------------
    // registers
    // -----------------------------------------------------------------------

    function bit listed(bit [7:0] a);
      return a inside {CONTROL, STATUS, CONNECTION, BASE, COMMAND, [READ_ACK:READ_ACK + 4], [RANGES:STALLS]};
    endfunction

    task check_map(string what);
      reg_expect(CONTROL,    {31'd0, shadow_enable},       {what, " CONTROL"});
      reg_expect(CONNECTION, {25'd0, shadow_connection},   {what, " CONNECTION"});
      reg_expect(BASE,       shadow_base,                  {what, " BASE"});
      reg_expect(COMMAND,    0,                            {what, " COMMAND"});
    endtask

    // Requests at the minimum spacing, each raised at the first input change
    // after reg_ack is seen low: a write and a read of one register, reads of
    // two registers, and INITIALISE and READ right after their operands.
    task minimum_spacing();
      bit [31:0] base  = 32'h0DD5_0400;
      bit [31:0] fresh = 32'h0DD6_0000;
      longint    counted;

      initialise(46, base);
      send(46, base + 5, 9);
      send(46, base - 3, 3);
      drain();
      reg_expect(STATUS, 32'h1, "STATUS before requests at the minimum spacing");
      counted = case_count["request_at_minimum_spacing"];

      request_at_once = 1;
      reg_write(BASE, 32'h3C3C_C3C3);
      reg_expect(BASE, 32'h3C3C_C3C3, "BASE read right after its write");
      reg_expect(CONNECTION, 32'd46, "CONNECTION read right after a read of BASE");
      initialise(47, fresh, 1);
      read_connection(46, 1);
      request_at_once = 0;

      expect_read(46, base, 2, 3, 0, 0);
      expect_read(47, fresh, 0, 0, 0, 0);
      $display("minimum spacing: %0d requests raised at the first input change after reg_ack fell",
               case_count["request_at_minimum_spacing"] - counted);
    endtask

    task test_registers();
      bit [7:0]  unlisted [$];
      bit [31:0] v;
      bit        done;
      bit [31:0] previous [5];
      int        n;

      start_up();

      // reset values, served once the sweep has ended
      reg_expect(STATUS, 32'h1, "STATUS after the sweep");
      for (int a = 0; a < 32; a++) if (listed(8'(a)) && a != STATUS) reg_expect(8'(a), 0, "reset value");

      // unlisted addresses, aliases of the listed ones among them
      for (int a = 0; a < 32; a++) if (!listed(8'(a))) unlisted.push_back(8'(a));
      for (int a = 0; a < 32; a++)
        if (listed(8'(a))) begin
          unlisted.push_back(8'(a) | 8'h20);
          unlisted.push_back(8'(a) | 8'h40);
          unlisted.push_back(8'(a) | 8'h80);
        end
      unlisted.push_back(8'hFF);
      foreach (unlisted[i]) reg_write(unlisted[i], 32'hFFFF_FFFD);
      foreach (unlisted[i]) reg_expect(unlisted[i], 0, "unlisted address");
      check_map("after writes to unlisted addresses:");
      for (int a = READ_ACK; a <= STALLS; a++) if (listed(8'(a))) reg_expect(8'(a), 0, "after writes to unlisted addresses");
      reg_expect(STATUS, 32'h1, "STATUS after writes to unlisted addresses");
      enable();
      send(0, 0, 1);
      send(7'h7D, 0, 1);
      drain();
      expect_read(0, 1, 1, 0, 0, 0);
      expect_read(7'h7D, 1, 1, 0, 0, 0);
      reg_write(CONTROL, 0);
      reg_write(CONNECTION, 0);

      // CONTROL
      reg_write(CONTROL, 32'hFFFF_FFFE);
      reg_expect(CONTROL, 0, "CONTROL after 0xfffffffe");
      wait_cycles(30);
      reg_write(CONTROL, 32'hFFFF_FFFF);
      reg_expect(CONTROL, 1, "CONTROL after 0xffffffff");
      reg_write(CONTROL, 32'h2);
      reg_expect(CONTROL, 0, "CONTROL after 0x2");
      enable();

      // read-only and reserved bits
      reg_write(STATUS, 32'hFFFF_FFFF);
      reg_expect(STATUS, 32'h1, "STATUS after a write");
      reg_write(CONNECTION, 32'hFFFF_FFFF);
      reg_expect(CONNECTION, 32'h7F, "CONNECTION after 0xffffffff");
      reg_write(CONNECTION, 32'h0000_0155);
      reg_expect(CONNECTION, 32'h55, "CONNECTION after 0x155");
      reg_write(BASE, 32'hFFFF_FFFF);
      reg_expect(BASE, 32'hFFFF_FFFF, "BASE all ones");
      reg_write(BASE, 32'hA5A5_5A5A);
      reg_expect(BASE, 32'hA5A5_5A5A, "BASE pattern");
      reg_write(BASE, 32'h5A5A_A5A5);
      reg_expect(BASE, 32'h5A5A_A5A5, "BASE inverse pattern");

      // INITIALISE and READ, with reserved command bits set
      initialise(33, 32'h1234_5678);
      send(33, 32'h1234_5678 - 10, 20);
      send(33, 32'h1234_5678 + 2000, 5);
      send_raw(pack_range(33, 0, 0));
      send(33, 32'h1234_5678 + 20, 4);
      initialise(34, 32'h0000_0777);
      send(34, 32'h777, 64);
      drain();
      expect_read(33, 32'h1234_5678 + 10, 4, 10, 5, 1);
      set_connection(34);
      command(CMD_READ, 34);
      reg_write(COMMAND, 32'hFFFF_FFFE);
      for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), previous[k]);
      if (previous[0] != 32'h777 + 64 || previous[1] != 1)
        fail($sformatf("READ with reserved command bits: READ_ACK %0d READ_COUNT0 %0d", previous[0], previous[1]));
      reg_expect(COMMAND, 0, "COMMAND reads 0");

      // read-only registers ignore writes
      for (int a = READ_ACK; a <= STALLS; a++)
        if (listed(8'(a))) begin
          reg_read(8'(a), v);
          reg_write(8'(a), ~v);
          reg_expect(8'(a), v, "read-only register after a write");
        end

      // codes 0 and 3 are acknowledged at once, even behind a held output
      set_connection(33);
      ack_ready_pct = 0;
      for (int i = 0; i < 12; i++) send(40, 64 * i, 64);
      wait_cycles(60);
      reg_expect(STATUS, 32'h3, "STATUS with an ACK waiting");
      reg_write(COMMAND, {30'd0, CMD_NONE}, 12);
      reg_write(COMMAND, {30'd0, CMD_SPARE}, 12);
      reg_write(COMMAND, 32'hFFFF_FFFC, 12);
      for (int k = 0; k < 5; k++) reg_expect(READ_ACK + 8'(k), previous[k], "READ result after codes 0 and 3");

      // a READ waits for the held output
      done = 0;
      fork
        begin
          command(CMD_READ, 33);
          done = 1;
        end
      join_none
      wait_reg_cycles(40);
      if (done) fail("COMMAND READ acknowledged while the ACK output was held");
      ack_ready_pct = 100;
      while (!done) wait_reg_cycles(1);
      for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), previous[k]);
      compare_read(command_id, 33, previous);
      drain();
      expect_read(40, 768, 12, 0, 0, 0);

      // a command comes after the ranges that wait in the input buffer
      for (int code = CMD_INITIALISE; code <= CMD_READ; code++) begin
        bit [6:0] c = 7'(44 + code);
        set_connection(c);
        reg_write(BASE, 32'h4000_0000);
        ack_ready_pct = 0;
        for (int i = 0; i < 12; i++) send(c, 64 * i, 64);
        wait_cycles(60);
        if (rng_ready) fail("rng_ready high with the output held and the input buffer full");
        done = 0;
        fork
          begin
            command(2'(code), c);
            done = 1;
          end
        join_none
        wait_reg_cycles(40);
        ack_ready_pct = 100;
        while (!done) wait_reg_cycles(1);
        if (code == CMD_READ) begin
          for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), previous[k]);
          compare_read(command_id, c, previous);
        end
        drain();
      end

      // STALLS counts every held cycle
      ack_ready_pct = 0;
      send(41, 0, 1);
      wait_cycles(100);
      ack_ready_pct = 100;
      drain();
      if (n_stalls < 80) fail($sformatf("only %0d stalled cycles made", n_stalls));
      expect_counters_exact();

      // STATUS.BUSY with one range in flight at a time, each taken on the
      // edge at which the ACK of the one before it leaves
      for (int i = 0; i < 400; i++) send(42, 32'(10 * i), 10, i == 0 ? 0 : 7);
      n = 0;
      while (range_queue.size() > 0) begin
        reg_read(STATUS, v);
        check_status(v, "with ranges 8 cycles apart");
        if (!read_gap_seen) n++;
      end
      drain();
      if (n < 30) fail($sformatf("only %0d STATUS reads met a range in every cycle", n));
      for (int i = 0; i < 4; i++) begin
        reg_read(STATUS, v);
        if (!read_flight_seen && v != 32'h1)
          fail($sformatf("STATUS reads 0x%08x with no range in flight during the read", v));
      end

      // ENABLE cleared during traffic
      pick        = PICK_WIDE;
      wide_conns  = 128;
      stream_left = 100000;
      source      = SRC_STREAM;
      wait_cycles(40);
      reg_write(CONTROL, 0);
      v = ranges_total;
      wait_cycles(60);
      if (ranges_total != v) fail("ranges taken after CONTROL.ENABLE was cleared");
      stop_stream();
      enable();
      drain();
      reg_expect(STATUS, 32'h1, "STATUS when idle");
      expect_counters_exact();
      minimum_spacing();

      // register reset alone keeps the core registers
      reg_write(CONNECTION, 32'h21);
      reg_write(BASE, 32'hCAFE_F00D);
      @(posedge reg_clk);
      #3.1;
      reg_reset(4);
      check_map("after reg_rst_n:");

      // core reset clears them
      core_reset(6, 0.4);
      reg_expect(STATUS, 32'h1, "STATUS after core reset");
      for (int a = 0; a < 32; a++) if (listed(8'(a)) && a != STATUS) reg_expect(8'(a), 0, "value after core reset");
      enable();
      expect_read(33, 0, 0, 0, 0, 0);

      // STALLS carried into bit 16
      ack_ready_pct = 0;
      send(43, 0, 1);
      while (n_stalls < 32'h0001_0010) wait_cycles(64);
      ack_ready_pct = 100;
      drain();
      expect_counters_exact();
      $display("STALLS carried to %0d", n_stalls);
    endtask

    // -----------------------------------------------------------------------
    // review cases
    // -----------------------------------------------------------------------

    task racing_flood(bit [6:0] c, bit [6:0] d, int pattern, bit [31:0] first, bit [6:0] length,
                                bit [31:0] base, int delay);
      int n = 0;
      int start;
      set_connection(c);
      reg_write(BASE, base);
      clear_logs();
      start = range_number;
      for (int i = 0; i < 240; i++) begin
        if (pattern == 0 || i % (pattern + 1) == 0) send(c, first, length);
        else send(d, 64 * n++, 64);
      end
      while (ranges_total == 0 || take_log.size() < delay) wait_cycles(1);
      command(CMD_INITIALISE, c, 1);
      drain();
      read_connection(c);
      $display("review R3: connection %0d, pattern %0d, command fell before flood range %0d", c, pattern,
               last_split - start);
    endtask

    // A moved into a group whose low bits are all ones, for every length of
    // the carry of the group increment and across the sequence wrap. Each
    // case starts with a block across the group boundary. The range right
    // behind the move meets the new top, and the last range takes a block
    // across the next group boundary.
    task group_carry(bit [6:0] c);
      bit [21:0] above [3] = '{22'h00_0000, 22'h3F_FFFF, 22'h2B_5A69};

      for (int k = 1; k <= 22; k++)
        for (int variant = 0; variant < (k < 22 ? 3 : 1); variant++) begin
          bit [21:0] group = 22'((64'(above[variant]) << (k + 1)) | ((64'd1 << k) - 1));
          bit [31:0] start = {group, 10'd0};
          bit [31:0] top   = start + 32'(WINDOW);
          string     what  = $sformatf("group 0x%06x", group);

          initialise(c, start - 40);
          clear_logs();
          send(c, start - 10, 30);
          send(c, start - 40, 30);
          send(c, top - 20, 30);
          send(c, start + 20, 64);
          send(c, top - 5, 35);
          drain();
          expect_back_to_back(0, 4, what);
          expect_logged(0, c, start - 40, '{start - 10, start + 20}, {what, ", block across the boundary"});
          expect_logged(1, c, start + 20, '{},                       {what, ", A moved into the group"});
          expect_logged(2, c, start + 20, '{top - 20, top},          {what, ", range across the new top"});
          expect_logged(3, c, start + 84, '{top - 20, top},          {what, ", top in the next group"});
          expect_logged(4, c, start + 84, '{top - 20, top + 30},     {what, ", block across the next boundary"});
        end
    endtask

    // The word just above the old top, reached by a range right behind the
    // one that passes the word below it, for a window at every bank. In
    // alternate cases the range runs on past the new top. The range behind
    // it extends its run, so its segments must have been set.
    task word_above_top(bit [6:0] c);
      for (int round = 0; round < 2; round++) begin
        bit [31:0] base = 32'h5A5A_5C00 + 32'(round * 32'h0100_0000);
        bit [31:0] edges [$];

        initialise(c, base);
        clear_logs();
        for (int bank = 0; bank < BANKS; bank++) begin
          bit [31:0] word   = base + 32'(64 * bank);
          bit [31:0] above  = word + 32'(WINDOW);
          bit [31:0] offset = 32'(1 + (7 * bank) % 34);
          send(c, word, 64);
          if ((bank + round) % 2 == 0) begin
            send(c, above + offset, 20);
            send(c, above + offset + 20, 10);
          end else begin
            send(c, above + 44, 26);
            send(c, above + 34, 10);
          end
        end
        drain();
        expect_back_to_back(0, 3 * BANKS - 1, "word above the top");

        for (int bank = 0; bank < BANKS; bank++) begin
          bit [31:0] word   = base + 32'(64 * bank);
          bit [31:0] above  = word + 32'(WINDOW);
          bit [31:0] offset = 32'(1 + (7 * bank) % 34);
          bit        past   = (bank + round) % 2 == 1;
          string     what   = $sformatf("word above the top at bank %0d", bank);

          if (past) what = {what, ", past the new top"};
          expect_logged(3 * bank, c, word + 64, edges, {what, ", word passed"});
          edges.push_front(past ? above + 64 : above + offset + 20);
          edges.push_front(past ? above + 44 : above + offset);
          if (edges.size() > 8) edges = edges[0:7];
          expect_logged(3 * bank + 1, c, word + 64, edges, {what, ", range right behind"});
          edges[0] = past ? above + 34 : above + offset;
          edges[1] = past ? above + 64 : above + offset + 30;
          expect_logged(3 * bank + 2, c, word + 64, edges, {what, ", run extended"});
        end
      end
    endtask

    task test_review();
      start_up();
      enable();

      // R1 on one connection, back to back, with T the top of the first window
      send(20, 64, 64);
      drain();
      clear_logs();
      send(20, 0, 64);
      send(20, 32'(WINDOW + 64), 12);
      send(20, 32'(WINDOW), 6);
      send(20, 32'(WINDOW + 6), 58);
      drain();
      expect_back_to_back(0, 3, "R1");
      expect_logged(0, 20, 128, '{},                     "R1 [0,64)");
      expect_logged(1, 20, 128, '{WINDOW + 64, WINDOW + 76}, $sformatf("R1 [%0d,%0d)", WINDOW + 64, WINDOW + 76));
      expect_logged(2, 20, 128, '{WINDOW, WINDOW + 6, WINDOW + 64, WINDOW + 76}, $sformatf("R1 [%0d,%0d)", WINDOW, WINDOW + 6));
      expect_logged(3, 20, 128, '{WINDOW, WINDOW + 76},  $sformatf("R1 [%0d,%0d)", WINDOW + 6, WINDOW + 64));

      // R1 with another connection between each pair
      send(21, 64, 64);
      drain();
      clear_logs();
      send(21, 0, 64);
      send(22, 0, 10);
      send(21, 32'(WINDOW + 64), 12);
      send(22, 20, 10);
      send(21, 32'(WINDOW), 6);
      send(22, 10, 10);
      send(21, 32'(WINDOW + 6), 58);
      drain();
      expect_back_to_back(0, 6, "R1 interleaved");
      expect_logged(0, 21, 128, '{},                       "R1i [0,64)");
      expect_logged(2, 21, 128, '{WINDOW + 64, WINDOW + 76}, $sformatf("R1i [%0d,%0d)", WINDOW + 64, WINDOW + 76));
      expect_logged(4, 21, 128, '{WINDOW, WINDOW + 6, WINDOW + 64, WINDOW + 76}, $sformatf("R1i [%0d,%0d)", WINDOW, WINDOW + 6));
      expect_logged(6, 21, 128, '{WINDOW, WINDOW + 76},    $sformatf("R1i [%0d,%0d)", WINDOW + 6, WINDOW + 64));
      expect_logged(5, 22, 30, '{},                        "R1i other connection");

      // R2
      clear_logs();
      send(23, 10, 10);
      send(24, 0, 5);
      send(23, 30, 10);
      send(25, 0, 64);
      send(26, 7, 1);
      send(25, 32'(WINDOW), 6);
      send(26, 8, 1);
      send(25, 32'(WINDOW + 6), 10);
      drain();
      expect_back_to_back(0, 7, "R2");
      expect_logged(0, 23, 0, '{10, 20},         "R2 c [10,20)");
      expect_logged(2, 23, 0, '{30, 40, 10, 20}, "R2 c [30,40)");
      expect_logged(3, 25, 64, '{},              "R2 c [0,64)");
      expect_logged(5, 25, 64, '{WINDOW, WINDOW + 6},  $sformatf("R2 c [%0d,%0d)", WINDOW, WINDOW + 6));
      expect_logged(7, 25, 64, '{WINDOW, WINDOW + 16}, $sformatf("R2 c [%0d,%0d)", WINDOW + 6, WINDOW + 16));
      expect_logged(6, 26, 0, '{7, 9},           "R2 d");

      // R2, one connection recurring at distances 1 to 6 slots
      for (int k = 1; k <= 6; k++) begin
        bit [31:0] pieces [8] = '{0, 40, 20, 80, WINDOW + 36, 60, 100, WINDOW + 16};
        bit [6:0]  c = 7'(70 + k);
        clear_logs();
        for (int i = 0; i < 8; i++) begin
          send(c, pieces[i], 20);
          for (int j = 1; j < k; j++) send(7'(80 + j), 32'(12 * i), 12);
        end
        drain();
        expect_back_to_back(0, 8 * k - 1, $sformatf("R2 distance %0d", k));
        read_connection(c);
      end

      // R3, a command meeting ranges of its own connection
      for (int rep = 0; rep < 2; rep++)
        for (int pattern = 0; pattern < 3; pattern++) begin
          initialise(50, 5000);
          racing_flood(50, 51, pattern, 0, 64, 0, 20 + 7 * rep + pattern);
          initialise(52, 0);
          racing_flood(52, 53, pattern, 32'(4876 + WINDOW), 1, 5000, 23 + 5 * rep + pattern);
        end

      // R5
      clear_logs();
      send(60, 10, 10);
      send(61, 0, 9);
      send(61, 10, 10);
      drain();
      expect_logged(0, 60, 0, '{10, 20}, "R5 [10,20) on A=0");
      expect_logged(2, 61, 9, '{10, 20}, "R5 [10,20) on A=9");

      // R6
      initialise(62, 10);
      clear_logs();
      send(62, 10, 54);
      send(62, 32'(WINDOW), 6);
      drain();
      expect_back_to_back(0, 1, "R6");
      expect_logged(0, 62, 64, '{},                  "R6 [10,64)");
      expect_logged(1, 62, 64, '{WINDOW, WINDOW + 6}, $sformatf("R6 [%0d,%0d)", WINDOW, WINDOW + 6));

      // R4, a register request held through a core reset
      initialise(100, 777);
      send(100, 777, 30);
      drain();
      fork
        reg_write(CONNECTION, 100);
        begin
          wait (reg_req);
          #0.5;
          drive_rst_n = 0;
          #(period_ns * 4);
          drive_rst_n = 1;
        end
      join
      reg_expect(CONNECTION, 100, "R4 request held through the core reset");
      reg_write(BASE, 5000);
      command(CMD_INITIALISE, 100);
      enable();
      clear_logs();
      send(100, 5000, 10);
      send(100, 5010, 64);
      send(100, 777, 30);
      drain();
      expect_logged(0, 100, 5010, '{}, "R4 first range from 5000");
      expect_logged(1, 100, 5074, '{}, "R4 second range");
      expect_logged(2, 100, 5074, '{}, "R4 old range is duplicate");
      expect_read(100, 5074, 3, 30, 0, 0);

      // window edges at every bank, here because the edges run is near its watchdog at 1.0 ns
      run_to_wrapped_bank(121);
      top_word_filled(122);
      beyond_right_behind(123);
      group_carry(124);
      word_above_top(125);
    endtask

    // -----------------------------------------------------------------------
    // resets
    // -----------------------------------------------------------------------

    task random_traffic(int ranges, int ack_pct);
      pick          = PICK_HOT;
      hold_pct      = 20;
      max_held      = 6;
      odd_pct       = 8;
      valid_gap_pct = 10;
      ack_ready_pct = ack_pct;
      stream_left   = ranges;
      source        = SRC_STREAM;
    endtask

    // Raises rst_n at a fraction of a clk cycle after an edge, with a write of
    // CONTROL.ENABLE raised at once and one range on offer. Counted in clk
    // rising edges from the rise, the write is taken on edge 138, rng_ready is
    // first high after edge 139 and the range is taken on edge 140.
    task release_edges(real phase, bit [6:0] c);
      int      take_edge = 138;
      int      count;
      int      ready_edge;
      int      ack_edge;
      int      reg_edges;
      bit      near;
      bit      done;
      realtime edge_ns [$];
      realtime reg_edge_ns [$];
      realtime ack_rose_ns;
      realtime take_ns;

      stop_stream();
      drain();
      ack_ready_pct  = 100;
      strict_latency = 1;
      core_reset(4, phase);
      withdraw_offer();
      reset_streams();
      send(c, 0, 1);

      // edges from the rise of rst_n
      ready_edge = 0;
      ack_edge   = 0;
      done       = 0;
      fork
        begin
          reg_write(CONTROL, 32'd1);
          done = 1;
        end
        for (count = 1; count <= take_edge + LATENCY + 20 && ack_edge == 0; count++) begin
          @(posedge clk);
          edge_ns.push_back($realtime);
          #(period_ns * 0.5);
          if (rng_ready && ready_edge == 0) ready_edge = count;
          if (ack_valid) ack_edge = count;
        end
        begin
          wait (reg_ack);
          ack_rose_ns = $realtime;
        end
        while (!done) begin
          @(posedge reg_clk);
          reg_edge_ns.push_back($realtime);
        end
      join
      strict_latency = 0;

      // clk side
      if (ready_edge != take_edge + 1)
        fail($sformatf("rng_ready first high after clk edge %0d from the rise of rst_n at phase %0.2f, expected %0d",
                       ready_edge, phase, take_edge + 1));
      if (ack_edge != take_edge + 1 + LATENCY)
        fail($sformatf("ack_valid first high after clk edge %0d from the rise of rst_n at phase %0.2f, expected %0d",
                       ack_edge, phase, take_edge + 1 + LATENCY));

      // register port side
      // A reg_clk edge within 50 ps of the take edge may still miss the
      // acknowledge, so reg_ack may then rise one reg_clk edge later.
      take_ns   = edge_ns[take_edge - 1];
      reg_edges = 0;
      near      = 0;
      foreach (reg_edge_ns[i]) begin
        if (reg_edge_ns[i] > take_ns - 0.05 && reg_edge_ns[i] < take_ns + 0.05) near = 1;
        if (reg_edge_ns[i] > take_ns - 0.05 && reg_edge_ns[i] <= ack_rose_ns) reg_edges++;
      end
      if (reg_edges != 3 && !(near && reg_edges == 4))
        fail($sformatf("reg_ack rose on reg_clk edge %0d after clk edge %0d from the rise of rst_n at phase %0.2f, expected 3",
                       reg_edges, take_edge, phase));
    endtask

    task test_resets_core();
      bit [31:0] v;

      start_up();
      enable();
      for (int i = 0; i < 4; i++) hot[i] = 7'(3 * i + 1);
      initialise(hot[0], 5000);
      initialise(hot[1], 32'hFFFF_FF00);

      // rst_n alone in mid-traffic
      for (int round = 0; round < 3; round++) begin
        random_traffic(100000, round == 1 ? 40 : 85);
        wait_cycles(300 + below(300));
        core_reset(round == 0 ? 4 : 4 + below(12), 0.3 + 0.2 * round);
        // Ranges are offered at once. In the first round ENABLE is requested in
        // the first reg_clk cycle after the reset, so both ports act as early as
        // the core allows.
        stop_stream();
        withdraw_offer();
        reset_streams();
        send(hot[0], 0, 10);
        send(hot[1], 5, 3);
        ack_ready_pct = 100;
        if (round == 0) begin
          enable();
          reg_expect(CONNECTION, 0, "CONNECTION after the core reset");
          reg_expect(BASE, 0, "BASE after the core reset");
        end else begin
          reg_expect(RANGES, 0, "RANGES after the core reset");
          check_map("after the core reset:");
          for (int k = 0; k < 5; k++) reg_expect(READ_ACK + 8'(k), 0, "READ result after the core reset");
          enable();
        end
        drain();
        expect_read(hot[0], 10, 1, 0, 0, 0);
        expect_read(hot[1], 0, 1, 0, 0, 0);
      end

      // requests held through a core reset, served on the swept state
      initialise(hot[2], 4000);
      fork
        reg_write(CONNECTION, 9);
        begin
          wait (reg_req);
          #0.5;
          drive_rst_n = 0;
          #(period_ns * 4);
          drive_rst_n = 1;
        end
      join
      reg_expect(CONNECTION, 9, "request held through the core reset");
      enable();
      expect_read(hot[2], 0, 0, 0, 0, 0);

      set_connection(hot[2]);
      reg_write(BASE, 9000);
      fork
        begin
          reg_write(COMMAND, CMD_INITIALISE);
        end
        begin
          wait (reg_req);
          #0.5;
          drive_rst_n = 0;
          #(period_ns * 5);
          drive_rst_n = 1;
          // served after the sweep, with the swept CONNECTION and BASE
          push_open(CMD_INITIALISE, 0, 0);
        end
      join
      enable();
      expect_read(hot[2], 0, 0, 0, 0, 0);
      expect_read(0, 0, 0, 0, 0, 0);

      // a write meeting a core reset in each reg_clk cycle of its transfer
      for (int k = 0; k < 7; k++) begin
        reg_write(BASE, 32'h1000 + k);
        random_traffic(100000, 80);
        fork
          begin
            bit completed;
            reg_access(1, BASE, 32'h2000 + k, v, completed);
          end
          begin
            wait (reg_req);
            wait_reg_cycles(k);
            #(1.3 + k);
            core_reset(4, 0.35);
          end
        join
        stop_stream();
        reg_read(BASE, v);
        if (v != 0 && v != 32'h2000 + k)
          fail($sformatf("BASE reads 0x%08x after a write met a core reset, expected 0 or 0x%08x", v, 32'h2000 + k));
        shadow_base = v;
        enable();
        drain();
      end

      // a request raised during the sweep
      fork
        core_reset(4, 0.6);
        begin
          wait (!rst_n);
          wait (rst_n);
          wait_cycles(3);
          reg_expect(RANGES, 0, "request raised during the sweep");
        end
      join
      enable();
      send(hot[3], 0, 5);
      drain();
      expect_read(hot[3], 5, 1, 0, 0, 0);

      // a second core reset late in a request that waits for the sweep
      fork
        core_reset(4, 0.6);
        begin
          wait (!rst_n);
          wait (rst_n);
          wait_cycles(3);
          fork
            reg_expect(RANGES, 0, "request held through a second core reset");
            begin
              wait (reg_req);
              wait_reg_cycles(6);
              #1.3;
              core_reset(4, 0.35);
            end
          join
        end
      join
      enable();
      send(hot[3], 0, 5);
      drain();
      expect_read(hot[3], 5, 1, 0, 0, 0);

      // a request raised while rst_n is low, held until the sweep has ended
      fork
        core_reset(20, 0.5);
        begin
          wait (!rst_n);
          reg_expect(STATUS, 32'h1, "request raised during the core reset");
        end
      join
      enable();
      expect_read(hot[3], 0, 0, 0, 0, 0);
      for (int k = 0; k < 4; k++) release_edges(0.1 + 0.25 * k, hot[k]);
      expect_counters_exact();
    endtask

    task test_resets_port();
      bit [31:0] v;
      bit [31:0] keep;
      bit        done;
      bit        completed;
      bit [31:0] got [5];

      start_up();
      enable();
      for (int i = 0; i < 4; i++) hot[i] = 7'(5 * i + 2);
      reg_write(CONNECTION, 17);

      // reg_rst_n alone, in each reg_clk cycle of a write, traffic running
      random_traffic(100000, 80);
      for (int k = 0; k < 8; k++) begin
        keep = 32'hB000 + k;
        reg_write(BASE, keep);
        done = 0;
        fork
          begin
            reg_access(1, BASE, 32'hC000 + k, v, completed);
            done = completed;
          end
          begin
            wait (reg_req);
            wait_reg_cycles(k);
            #(0.7 + 1.1 * k);
            if (!done) reg_reset(k == 0 ? 4 : 4 + below(4));
          end
        join
        // the host drives another request at once, in the first cycle after the reset
        reg_read(CONNECTION, v);
        if (v != 17) fail($sformatf("CONNECTION reads 0x%08x after a register reset, expected 17", v));
        reg_read(BASE, v);
        if (v != keep && v != 32'hC000 + k)
          fail($sformatf("BASE reads 0x%08x after a write met a register reset, expected 0x%08x or 0x%08x",
                         v, keep, 32'hC000 + k));
        shadow_base = v;
        reg_expect(CONTROL, 1, "CONTROL after a register reset");
      end
      stop_stream();
      drain();

      // a COMMAND behind a held output, withdrawn by reg_rst_n
      for (int variant = 0; variant < 2; variant++) begin
        bit [6:0] c = hot[variant];
        bit [6:0] d = hot[2];
        bit [31:0] reference [5];
        initialise(c, 3000 + variant);
        send(c, 3000 + variant, 10);
        send(d, 0, 20);
        drain();
        read_connection(d);
        for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), reference[k]);
        set_connection(c);
        reg_write(BASE, 70000);
        ack_ready_pct = 0;
        for (int i = 0; i < 10; i++) send(d, 20 + 10 * i, 10);
        wait_cycles(80);
        make_quiet(c);
        fork
          begin
            reg_access(1, COMMAND, variant == 0 ? CMD_READ : CMD_INITIALISE, v, completed, 100000);
            if (completed) fail("COMMAND acknowledged with the output held");
          end
          begin
            wait_reg_cycles(25);
            if (rs_ack) fail("COMMAND acknowledged with the output held");
            // off the reg_clk edge, as every register input changes
            #2.5;
            reg_reset(4);
          end
        join
        // the new request is never answered by the old command
        done = 0;
        fork
          begin
            reg_read(BASE, v);
            done = 1;
          end
        join_none
        wait_reg_cycles(30);
        if (done) fail("a new request was answered while the withdrawn COMMAND still waited for the output");
        ack_ready_pct = 100;
        while (!done) wait_reg_cycles(1);
        if (v != 70000) fail($sformatf("the request after the register reset read 0x%08x, expected BASE 70000", v));
        push_close(1);
        open_pushed = 0;
        end_quiet();
        drain();
        for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), got[k]);
        done = 1;
        for (int k = 0; k < 5; k++) if (got[k] != reference[k]) done = 0;
        if (variant == 0 && !done) begin
          wait_closed(command_id);
          begin
            bit [31:0] want [5];
            conn_state_t st = model_state(c);
            want = '{st.ack, st.counter[0], st.counter[1], st.counter[2], st.counter[3]};
            if (got[0] != want[0] || got[1] != want[1] || got[2] != want[2] || got[3] != want[3] || got[4] != want[4])
              fail($sformatf("READ_ACK after the withdrawn READ is %0d, expected %0d (the READ) or %0d (no READ)",
                             got[0], want[0], reference[0]));
            $display("withdrawn READ completed in the core");
          end
        end
        read_connection(c);
        $display("withdrawn %s: connection %0d has A %0d afterwards", variant == 0 ? "READ" : "INITIALISE", c, hyps[c][0].st.ack);
      end

      // a COMMAND withdrawn by reg_rst_n after it entered the pipeline
      for (int variant = 0; variant < 2; variant++) begin
        bit [6:0]  c    = hot[variant];
        bit [1:0]  code = variant == 0 ? CMD_READ : CMD_INITIALISE;
        bit [31:0] base = 32'h0001_2000 + variant;
        int        n;
        initialise(c, 4000 + variant);
        send(c, 4000 + variant, 12);
        drain();
        set_connection(c);
        reg_write(BASE, base);
        make_quiet(c);
        pick          = PICK_ONE;
        one_conn      = hot[3];
        valid_gap_pct = 0;
        withdraw_pct  = 0;
        ack_ready_pct = 100;
        stream_left   = 100000;
        source        = SRC_STREAM;
        wait_cycles(20);
        slot_held     = 0;
        hold_at_slot  = 1;
        fork
          begin
            reg_access(1, COMMAND, {30'd0, code}, v, completed, 100000);
            if (completed) fail("COMMAND acknowledged while the output held it in the pipeline");
          end
          begin
            n = 0;
            while (!slot_held) begin
              wait_cycles(1);
              if (++n > 2000) fail("the COMMAND took no pipeline slot");
            end
            wait_cycles(4);
            reg_reset(4);
          end
        join
        stop_stream();
        withdraw_offer();

        // the core finishes the command before it serves the next request
        done = 0;
        fork
          begin
            reg_read(BASE, v);
            done = 1;
          end
        join_none
        wait_reg_cycles(30);
        if (done) fail("a new request was answered while the withdrawn COMMAND was still in the pipeline");
        ack_ready_pct = 100;
        while (!done) wait_reg_cycles(1);
        if (v != base) fail($sformatf("the request after the register reset read 0x%08x, expected BASE 0x%08x", v, base));
        push_close(0);
        open_pushed = 0;
        end_quiet();
        drain();
        if (variant == 0) begin
          for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), got[k]);
          compare_read(command_id, c, got);
          if (got[0] != 4012 || got[1] != 1)
            fail($sformatf("withdrawn READ gave READ_ACK %0d READ_COUNT0 %0d, expected 4012 and 1", got[0], got[1]));
          expect_read(c, 4012, 1, 0, 0, 0);
        end else
          expect_read(c, base, 0, 0, 0, 0);
      end

      // request raised while reg_rst_n is low
      reg_write(BASE, 32'h600D);
      // off the reg_clk edge, as every register input changes
      #2.5;
      fork
        reg_reset(6, 0);
        begin
          wait_reg_cycles(2);
          reg_expect(BASE, 32'h600D, "request raised during the register reset");
        end
      join

      // reg_rst_n just after reg_ack rises, and the next request raised in the
      // same reg_clk cycle, while the old acknowledge is still in its synchroniser
      reg_write(BASE, 32'h5EED_0001);
      fork
        reg_access(0, CONNECTION, 0, v, completed);
        begin
          wait (reg_req);
          wait (reg_ack);
          #1.0;
          fork
            reg_reset(4);
          join_none
          reg_read(BASE, v);
        end
      join
      if (v != 32'h5EED_0001)
        fail($sformatf("read of BASE after a register reset during an acknowledge gave 0x%08x, expected 0x5eed0001", v));
      reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION after a register reset during an acknowledge");

      port_release(2.5);
      port_release(7.5);
      withdrawn_reads(hot[3]);
      expect_counters_exact();
    endtask

    // A read of a READ result register met by reg_rst_n early and late in each
    // of the seven reg_clk cycles from its request, which covers the request
    // before the port takes it, the transfer and the acknowledge, with ranges
    // running. A write follows at once, and its acknowledge brings the data of
    // a read that the core took but never acknowledged.
    task withdrawn_reads(bit [6:0] c);
      bit [31:0] base = 32'h7E57_0000;
      bit [31:0] result [5];
      bit [31:0] v;
      bit        completed;
      int        next_edge;
      int        first_ack;
      int        next_edge_start;
      int        first_ack_start;
      string     outcome;
      string     stage;

      initialise(c, base);
      send(c, base, 40);
      send(c, base - 100, 30);
      send(c, base + 3000, 20);
      send_raw(pack_range(c, 0, 0));
      drain();
      result = '{base + 40, 4, 30, 20, 1};
      expect_read(c, result[0], result[1], result[2], result[3], result[4]);

      random_traffic(100000, 80);
      next_edge_start = rdata_next_edge;
      first_ack_start = rdata_first_ack;
      for (int k = 0; k < 7; k++)
        for (int late = 0; late < 2; late++) begin
          int        target    = (k + late) % 5;
          int        earlier   = (target + 1) % 5;
          real       phase     = late ? 6.1 : 1.3;
          bit [31:0] next_base = 32'hBA5E_0000 + 32'(2 * k + late);

          reg_expect(READ_ACK + 8'(earlier), result[earlier], "READ result before a withdrawn read");
          next_edge      = rdata_next_edge;
          first_ack      = rdata_first_ack;
          withdrawn_data = result[target];
          withdrawn_live = 1;
          fork
            reg_access(0, READ_ACK + 8'(target), 0, v, completed);
            begin
              wait (reg_req);
              wait_reg_cycles(k);
              #(phase);
              reg_reset(4);
            end
          join
          stage = transfer_stage(port_fell_ns);
          if (completed && v != result[target])
            fail($sformatf("read of %s before a register reset gave 0x%08x, expected 0x%08x",
                           read_name(target), v, result[target]));
          if (rdata_next_edge != next_edge)     outcome = "data loaded on the next edge";
          else if (reg_rdata == result[target]) outcome = "acknowledged before the reset";
          else                                  outcome = "not delivered before the write";

          // first reg_clk cycle after the reset
          reg_write(BASE, next_base);
          withdrawn_live = 0;
          if (reg_rdata != result[earlier] && reg_rdata != result[target])
            fail($sformatf("reg_rdata is 0x%08x after a withdrawn read of %s, expected 0x%08x or 0x%08x",
                           reg_rdata, read_name(target), result[earlier], result[target]));
          reg_expect(BASE, next_base, "BASE written in the first cycle after a register reset");
          if (rdata_first_ack != first_ack) outcome = "data loaded by the write's acknowledge";
          $display("withdrawn read of %s, reset %0.1f ns after reg_clk edge %0d of the request (%s): %s",
                   read_name(target), phase + (k == 0 ? 2.5 : 0.0), k, stage, outcome);
        end
      stop_stream();
      drain();
      $display("withdrawn reads: reg_rdata loaded %0d times on the next edge and %0d times with the first acknowledge",
               rdata_next_edge - next_edge_start, rdata_first_ack - first_ack_start);
    endtask

    // reg_clk edges from here until reg_ack is high just after one
    task edges_to_ack(output int edges);
      edges = 0;
      do begin
        @(posedge reg_clk);
        #0.5;
        if (++edges > 40) fail("no reg_ack within 40 reg_clk cycles");
      end while (!reg_ack);
    endtask

    task end_read(string what);
      if (reg_rdata != {25'd0, shadow_connection})
        fail($sformatf("%s: CONNECTION reads 0x%08x, expected 0x%08x", what, reg_rdata, shadow_connection));
      @(posedge reg_clk);
      #2.5;
      drive_reg_req = 0;
      while (reg_ack) @(posedge reg_clk);
      #2.5;
    endtask

    // The port leaves reset on the second reg_clk edge after reg_rst_n rises,
    // through its two-flop synchroniser. A read held through the release is
    // therefore acknowledged as one raised just before that edge, one edge
    // later from the release than a plain read is from its request.
    task port_release(real phase);
      int plain;
      int held;

      @(posedge reg_clk);
      #(phase);
      drive_reg_we   = 0;
      drive_reg_addr = CONNECTION;
      drive_reg_req  = 1;
      edges_to_ack(plain);
      end_read("plain read");

      @(posedge reg_clk);
      #(phase);
      drive_reg_rst_n = 0;
      reg_resets++;
      drive_reg_req   = 1;
      #(REG_PERIOD * 4);
      drive_reg_rst_n = 1;
      edges_to_ack(held);
      end_read("read held through reg_rst_n");
      if (held != plain + 1)
        fail($sformatf("read held through reg_rst_n, released %0.1f ns after a reg_clk edge, acknowledged on edge %0d, expected %0d (a plain read took %0d)",
                       phase, held, plain + 1, plain));
    endtask

    task test_resets_both();
      bit [31:0] v;
      bit        completed;

      // both at their minimum length from the first instant, ports used at once
      for (int i = 0; i < 4; i++) hot[i] = 7'(7 * i + 3);
      send(hot[0], 0, 10);
      fork
        start_up(1);
        begin
          wait (!reg_rst_n);
          wait (reg_rst_n);
          enable();
        end
      join
      drain();
      reg_expect(STATUS, 32'h1, "STATUS after the first range");
      expect_read(hot[0], 10, 1, 0, 0, 0);

      // both asserted in each reg_clk cycle of a register transfer
      for (int k = 0; k < 8; k++) begin
        initialise(hot[1], 2000 + k);
        reg_write(BASE, 32'hD000 + k);
        random_traffic(100000, 70);
        fork
          reg_access(1, BASE, 32'hE000 + k, v, completed);
          begin
            wait (reg_req);
            wait_reg_cycles(k);
            #(0.9 + 1.05 * k);
            stop_stream();
            drive_rst_n     = 0;
            withdraw_offer();
            drive_reg_rst_n = 0;
            reg_resets++;
            drive_reg_req   = 0;
            // minimum lengths, and with the core reset the longer in odd rounds
            fork
              begin
                #(period_ns * (k % 2 ? 40 : 4));
                drive_rst_n = 1;
              end
              begin
                #(REG_PERIOD * 4);
                drive_reg_rst_n = 1;
              end
            join
          end
        join
        reg_read(BASE, v);
        if (v != 0) fail($sformatf("BASE reads 0x%08x after both resets, expected 0", v));
        reg_expect(CONTROL, 0, "CONTROL after both resets");
        reset_streams();
        send(hot[1], 0, 5);
        enable();
        drain();
        expect_read(hot[1], 5, 1, 0, 0, 0);
      end

      // both resets in test mode, which takes them straight from the pins
      initialise(hot[2], 6000);
      send(hot[2], 6000, 8);
      drain();
      drive_test_mode = 1;
      wait_cycles(3);
      @(posedge reg_clk);
      #2.5;
      fork
        core_reset(4, 0.4);
        reg_reset(4);
      join
      reg_expect(STATUS, 32'h1, "STATUS after both resets in test mode");
      reg_expect(CONTROL, 0, "CONTROL after both resets in test mode");
      reg_expect(BASE, 0, "BASE after both resets in test mode");
      expect_read(hot[2], 0, 0, 0, 0, 0);
      drive_test_mode = 0;
      wait_cycles(3);
      enable();
      send(hot[2], 0, 20);
      drain();
      expect_read(hot[2], 20, 1, 0, 0, 0);
      expect_counters_exact();
    endtask

    // -----------------------------------------------------------------------
    // vectors
    // -----------------------------------------------------------------------

    // The derivative's files carry the ACKs of its own window
    function string vector_file(int index);
      string suffix = WINDOW == 1024 ? "" : $sformatf("_%0d", WINDOW);
      case (index)
        0:       return {"tests/cases/review", suffix, ".hex"};
        1:       return {"tests/cases/burst", suffix, ".hex"};
        2:       return {"tests/cases/random", suffix, ".hex"};
        default: return {"tests/cases/resets", suffix, ".hex"};
      endcase
    endfunction

    // Every range ahead has its ACK before rst_n falls, so the file's ACKs all
    // come out. The sweep holds the STATUS read until it has ended.
    task vector_core_reset(int gap);
      bit [31:0] v;
      drain();
      wait_cycles(gap);
      core_reset(4, 0.4);
      reg_read(STATUS, v);
      if (v != 32'h1) fail($sformatf("STATUS reads 0x%08x after the sweep of a vector core reset, expected 0x1", v));
      enable();
    endtask

    // The reset lands after the core has taken the read and before its
    // acknowledge reaches the port, so the core finishes it unacknowledged.
    task vector_port_reset(int gap);
      bit [31:0] v;
      bit        completed;
      wait_cycles(gap);
      fork
        reg_access(0, CONNECTION, 0, v, completed);
        begin
          wait (reg_req);
          wait_reg_cycles(2);
          #6.0;
          if (reg_ack) fail("plain read acknowledged before the vector register reset");
          reg_reset(4);
        end
      join
      if (completed) fail("plain read completed through a register reset");
      reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION after a vector register reset");
      reg_expect(CONTROL, 32'd1, "CONTROL after a vector register reset");
    endtask

    task play_vectors(int index);
      int        fd;
      int        operations = 0;
      bit [7:0]  kind;
      bit [63:0] payload;
      bit [31:0] got [5];
      string     file = vector_file(index);

      fd = $fopen(file, "r");
      if (fd == 0) begin
        fail($sformatf("vector file %s cannot be opened", file));
        return;
      end
      $fclose(fd);
      for (int i = 0; i < 8192; i++) vector[i] = {8'hFF, 392'd0};
      $readmemh(file, vector);

      for (int i = 0; i < 8192; i++) begin
        kind    = vector[i][399:392];
        payload = vector[i][383:320];
        if (kind == 8'hFF) break;
        operations++;
        case (kind)
          8'h00, 8'h01: begin
            item_t it;
            it.data       = payload;
            it.gap        = vector[i][391:384];
            it.has_expect = 1;
            it.expected   = vector[i][319:0];
            it.line       = i;
            range_queue.push_back(it);
            if (range_queue.size() > 64) while (range_queue.size() >= 32) wait_cycles(1);
          end
          8'h04: vector_core_reset(vector[i][391:384]);
          8'h05: begin
            while (range_queue.size() > 0 || offering) wait_cycles(1);
            vector_port_reset(vector[i][391:384]);
          end
          8'h02, 8'h03: begin
            while (range_queue.size() > 0 || offering) wait_cycles(1);
            set_connection(payload[45:39]);
            if (kind == 8'h02) begin
              reg_write(BASE, payload[31:0]);
              reg_write(COMMAND, CMD_INITIALISE);
            end else begin
              reg_write(COMMAND, CMD_READ);
              for (int k = 0; k < 5; k++) reg_read(READ_ACK + 8'(k), got[k]);
              for (int k = 0; k < 5; k++)
                if (got[k] != vector[i][32*k +: 32])
                  fail($sformatf("%s entry %0d, READ of connection %0d: register 0x%02x is %0d, file gives %0d",
                                 file, i, payload[45:39], READ_ACK + 8'(k), got[k], vector[i][32*k +: 32]));
            end
          end
          default: fail($sformatf("%s entry %0d has unknown kind %02x", file, i, kind));
        endcase
      end
      drain();
      expect_counters_exact();
      $display("%s: %0d operations played", file, operations);
    endtask

    task test_vectors();
      start_up();
      for (int f = 0; f < 4; f++) begin
        if (f > 0) begin
          core_reset(4, 0.4);
          reset_streams();
        end
        enable();
        ack_ready_pct = 60 + below(35);
        valid_gap_pct = below(15);
        withdraw_pct  = 2;
        play_vectors(f);
      end
      if (vector_notes > 0) $display("NOTE reference model differed from the files on %0d ACKs", vector_notes);
      counter_carry(90);
    endtask

    // -----------------------------------------------------------------------
    // counter carry
    // -----------------------------------------------------------------------

    // Reads the carry connection and the global counters after a stretch of
    // back-to-back ranges. A read at the end alone misses a carry node stuck
    // at 1 whose extra flips come to an even number. The stops are placed so
    // that every carry node up to bit 17 that these counts reach shows at one
    // stop at least, stuck at 0 or at 1.
    task carry_stop(bit [6:0] c, bit [31:0] base, int sent, int segment_ranges, inout int stretch);
      int segment = sent < segment_ranges ? sent : segment_ranges;

      drain();
      expect_back_to_back(stretch, take_log.size() - 1, $sformatf("counter carry up to range %0d", sent));
      expect_read(c, base, 32'(2 + sent), 32'(27 + 64 * ((segment + 1) / 2)), 32'(27 + 64 * (segment / 2)),
                  32'(sent - segment));
      expect_counters_exact();
      stretch = take_log.size();
    endtask

    // Ranges of one connection back to back, so its counters carry through
    // bit 17 and beyond: 64-segment duplicate and beyond-window ranges in
    // turn, then malformed ones. The queue is kept ahead of the input.
    task counter_carry(bit [6:0] c);
      localparam int SEGMENT_RANGES   = 32768;
      localparam int MALFORMED_RANGES = 131072 + 40;
      bit [31:0] base = 32'h4000_0000;
      int        first_take;
      int        sent = 0;
      longint    start_cycle;
      bit [31:0] counts [4];
      bit [31:0] globals [4];
      int        stops [7] = '{2047, 6149, 20481, SEGMENT_RANGES + 1023, SEGMENT_RANGES + 1025,
                               SEGMENT_RANGES + 65535, SEGMENT_RANGES + 131071};
      int        stop = 0;
      int        stretch;

      ack_ready_pct  = 100;
      valid_gap_pct  = 0;
      withdraw_pct   = 0;
      initialise(c, base);
      strict_latency = 1;
      first_take     = take_log.size();
      start_cycle    = cycle;
      stretch        = first_take;

      // a short pair first, so the low bits of counters 1 and 2 are not a multiple of 64
      send(c, base - 27, 27);
      send(c, base + 1024, 27);
      while (sent < SEGMENT_RANGES + MALFORMED_RANGES) begin
        while (range_queue.size() < 256 && sent < SEGMENT_RANGES + MALFORMED_RANGES) begin
          if (stop < 7 && sent == stops[stop]) begin
            carry_stop(c, base, sent, SEGMENT_RANGES, stretch);
            stop++;
          end
          if (sent >= SEGMENT_RANGES)
            send_raw(pack_range(c, random32(), sent % 3 == 0 ? 7'd0 : 7'(65 + sent % 63)));
          else if (sent % 2 == 0)
            send(c, base - 32'(64 * (1 + sent % 32)), 64);
          else
            send(c, base + 32'(1024 + 64 * (sent % 32)), 64);
          sent++;
        end
        wait_cycles(128);
      end
      drain();
      strict_latency = 0;
      expect_back_to_back(stretch, take_log.size() - 1, "counter carry");

      expect_read(c, base, 2 + SEGMENT_RANGES + MALFORMED_RANGES, 27 + 32 * SEGMENT_RANGES,
                  27 + 32 * SEGMENT_RANGES, MALFORMED_RANGES);
      expect_counters_exact();
      for (int k = 0; k < 4; k++) reg_read(READ_COUNT0 + 8'(k), counts[k]);
      for (int k = 0; k < 4; k++) reg_read(RANGES + 8'(k), globals[k]);
      $display("counter carry: %0d ranges of connection %0d in %0d cycles, READ_COUNT0 to 3 read back 0x%08x 0x%08x 0x%08x 0x%08x",
               take_log.size() - first_take, c, cycle - start_cycle, counts[0], counts[1], counts[2], counts[3]);
      $display("counter carry: read back RANGES 0x%08x ACKS 0x%08x MALFORMED 0x%08x STALLS 0x%08x",
               globals[0], globals[1], globals[2], globals[3]);
    endtask

    // -----------------------------------------------------------------------
    // depth
    // -----------------------------------------------------------------------

    // INITIALISE a number of words below a, then whole words up to a, so that
    // the window of a is that many words from the INITIALISE base
    task advance_to(bit [6:0] c, bit [31:0] a, int advance);
      bit [31:0] base = {a[31:6], 6'd0} - 32'(64 * advance);

      initialise(c, base);
      send_span(c, base, a);
      drain();
      if (model_state(c).ack != a)
        fail($sformatf("connection %0d stopped at A %0d on the way to %0d", c, model_state(c).ack, a));
      if (BANKS != 16 && bank_of(hyps[c][0], a[31:6]) != advance % BANKS)
        fail($sformatf("connection %0d has its window at bank offset %0d, expected %0d",
                       c, bank_of(hyps[c][0], a[31:6]), advance % BANKS));
    endtask

    // Design review R14 at every bank offset: a window based at word
    // 2^26 - 4 with segments in that word and in word 0, both kept and
    // reported, a block across 2^32 joined to word 0, then the window filled
    // to its top by one range every cycle
    task wrap_offsets(bit [6:0] first_conn);
      bit [31:0] base = 32'hFFFF_FF00;
      bit [31:0] top  = base + 32'(WINDOW);

      for (int k = 0; k < BANKS; k++) begin
        bit [6:0] c    = first_conn + 7'(k);
        string    what = $sformatf("R14 at bank offset %0d", k);

        advance_to(c, base, k);
        clear_logs();
        send(c, base + 10, 10);
        send(c, 5, 4);
        send(c, top - 4, 8);
        send(c, 32'hFFFF_FFFD, 6);
        send(c, 3, 2);
        send_span(c, base, top);
        drain();
        expect_back_to_back(0, take_log.size() - 1, what);
        expect_logged(0, c, base, '{base + 10, base + 20}, {what, ", first word"});
        expect_logged(1, c, base, '{5, 9, base + 10, base + 20}, {what, ", word 0 beside the first word"});
        expect_logged(2, c, base, '{top - 4, top, 5, 9, base + 10, base + 20}, {what, ", top word"});
        expect_logged(3, c, base, '{32'hFFFF_FFFD, 3, top - 4, top, 5, 9, base + 10, base + 20},
                      {what, ", block across 2^32"});
        expect_logged(4, c, base, '{32'hFFFF_FFFD, 9, top - 4, top, base + 10, base + 20},
                      {what, ", run joined across 2^32"});
        expect_logged(ack_log.size() - 1, c, top, '{}, {what, ", window filled to its top"});
        expect_read(c, top, 32'(k + 5 + BANKS), 9, 4, 0);
      end
    endtask

    // The word wrap at each distance from the window base word, with that
    // word at each bank offset: ranges across the top, ending at it, starting
    // one below it and starting at it, a block across 2^32, then the window
    // filled to its top by one range every cycle, each moving it on
    task top_at_wrap(bit [6:0] first_conn);
      for (int k = 0; k < BANKS; k++) begin
        bit [6:0]  c    = first_conn + 7'(k);
        bit [31:0] a    = 32'd30 - 32'(64 * (k + 1));
        bit [31:0] top  = {a[31:6], 6'd0} + 32'(WINDOW);
        string     what = $sformatf("top %0d words above the wrap", BANKS - 1 - k);

        advance_to(c, a, (7 * k + 2) % BANKS);
        clear_logs();
        send(c, top - 10, 40);
        send(c, top - 64, 64);
        send(c, top - 1, 21);
        send(c, top, 5);
        send(c, 32'hFFFF_FFEC, 40);
        send_span(c, a, top);
        drain();
        expect_back_to_back(0, take_log.size() - 1, what);
        expect_logged(0, c, a, '{top - 10, top}, {what, ", range across the top"});
        expect_logged(1, c, a, '{top - 64, top}, {what, ", range ending at the top"});
        expect_logged(2, c, a, '{top - 64, top}, {what, ", range starting one below the top"});
        expect_logged(3, c, a, '{top - 64, top}, {what, ", range starting at the top"});
        expect_logged(ack_log.size() - 1, c, top, '{}, {what, ", window filled to its top"});
      end
    endtask

    // INITIALISE far above the window and back, with ranges far beyond the
    // top and up to the half range. Segments of the window before a jump
    // must not show after it.
    task far_jump(bit [6:0] c);
      bit [31:0] a   = 32'h1234_5000;
      bit [31:0] far = a + 32'h8000_1391;
      bit [31:0] top = {far[31:6], 6'd0} + 32'(WINDOW);

      advance_to(c, a, 5);
      clear_logs();
      send(c, a + 10, 10);
      send(c, a + 32'(WINDOW) + 32'h0010_0000, 64);
      send(c, a + 32'h7FFF_FFC0, 64);
      send(c, a + 32'h7FFF_FFE0, 64);
      drain();
      for (int i = 0; i < 4; i++) expect_logged(i, c, a, '{a + 10, a + 20}, $sformatf("before the far jump, range %0d", i));
      expect_read(c, a, 9, 32, 160, 0);

      initialise(c, far);
      clear_logs();
      send(c, a + 10, 10);
      send(c, far + 3, 5);
      send(c, top - 1, 1);
      send(c, top, 1);
      drain();
      expect_logged(0, c, far, '{}, "old window beyond the far base");
      expect_logged(1, c, far, '{far + 3, far + 8}, "far window");
      expect_logged(2, c, far, '{top - 1, top, far + 3, far + 8}, "far window, top segment");
      expect_logged(3, c, far, '{top - 1, top, far + 3, far + 8}, "far window, segment at the top");
      expect_read(c, far, 4, 0, 11, 0);

      initialise(c, a);
      clear_logs();
      send(c, a + 12, 4);
      send(c, a, 12);
      drain();
      expect_logged(0, c, a, '{a + 12, a + 16}, "back from the far jump, old segments cleared");
      expect_logged(1, c, a + 16, '{}, "back from the far jump, A");
      expect_read(c, a + 16, 2, 0, 0, 0);
    endtask

    // One range every cycle on one connection across the sequence wrap: a
    // word above an open one, the open word, which moves the window by two
    // words, and a range above the old top that only the moved window takes
    task burst_across_wrap(bit [6:0] c);
      bit [31:0] a = 32'hFFFF_F5C0;

      advance_to(c, a, 1);
      clear_logs();
      for (int i = 0; i < 40; i++) begin
        bit [31:0] top = a + 32'(WINDOW);
        send(c, a + 64, 64);
        send(c, a, 64);
        send(c, top + 32'(64 + (5 * i) % 50), 7'(1 + (3 * i) % 12));
        a += 128;
      end
      drain();
      expect_back_to_back(0, take_log.size() - 1, "burst across the wrap");
      if (model_state(c).ack != a)
        fail($sformatf("burst across the wrap ended at A %0d on connection %0d, expected %0d", model_state(c).ack, c, a));
      read_connection(c);
    endtask

    // Bank position of a word above the retire point r, counted from the
    // bank of r. At 12 banks the pipeline takes it from five bits of the
    // distance, also for a word outside the window.
    function int bank_step(bit [25:0] word, bit [25:0] r);
      if (BANKS == 16) return int'(4'(word - r));
      return int'(5'(word - r)) % BANKS;
    endfunction

    // A duplicate range right behind the range that moves the window, with
    // its words in banks that the move passed. Those banks then stand for
    // the words one window higher, and a range beside each image in the new
    // window shows that no segment of the duplicate was set there. The low
    // four index bits of each word are below those of the retire point r,
    // so a 16-word group boundary lies between them. The words lie near r,
    // far below it or far beyond the top, and the range either runs into
    // its high word or stays in its low one. The last two reach the words
    // 8 to 11 above r, which the move passes at 12 banks.
    task duplicate_behind_move(bit [6:0] c);
      int       low_bits [11] = '{14, 14, 14, 14, 14, 14, 9, 15, 15, 14, 14};
      int       start [11]    = '{108, 133, -1620, -1595, 2156, 2181, 428, 44, 69, 556, 700};
      bit [6:0] length [11]   = '{40, 20, 40, 20, 40, 20, 40, 40, 20, 40, 40};

      for (int k = 0; k < 11; k++) begin
        bit [31:0] a          = 32'h2468_1000 + 32'(64 * low_bits[k]);
        bit [25:0] r          = a[31:6];
        bit [31:0] first      = a + 32'(start[k]);
        bit [31:0] last       = first + 32'(length[k]) - 1;
        int        step_low   = bank_step(first[31:6], r);
        int        step_high  = bank_step(last[31:6], r);
        int        passed     = (step_low > step_high ? step_low : step_high) + 1;
        bit [31:0] moved      = a + 32'(64 * passed);
        bit [31:0] image_low  = {r + 26'(BANKS + step_low), first[5:0]};
        bit [31:0] image_high = {r + 26'(BANKS + step_high), 6'd0} + 32'(last[5:0]) + 1;
        string     what       = $sformatf("duplicate [%0d, %0d) behind a move of %0d words from word %0d",
                                          first, last + 1, passed, r);

        advance_to(c, a, 3 + 5 * k);
        clear_logs();
        send_span(c, a + 64, moved);
        send(c, a, 64);
        send(c, first, length[k]);
        send(c, image_low - 4, 4, 6);
        send(c, image_high, 4);
        drain();
        expect_back_to_back(passed - 1, passed, what);
        expect_logged(passed - 1, c, moved, '{}, {what, ", move"});
        expect_logged(passed, c, moved, '{}, {what, ", duplicate"});
        expect_logged(passed + 1, c, moved, '{image_low - 4, image_low}, {what, ", below the image of its start"});
        expect_logged(passed + 2, c, moved, '{image_high, image_high + 4, image_low - 4, image_low},
                      {what, ", above the image of its end"});
      end
    endtask

    // An accepted range right behind the range that moves the window by 5 to
    // 12 words, crossing into the new top word, then a range beside its end.
    // At 12 banks the top word sits in a bank that the move passed, 16 to 23
    // words above the old retire point.
    task range_behind_move(bit [6:0] c);
      for (int k = 0; k < 8; k++) begin
        int        passed = 5 + k;
        bit [31:0] a      = 32'h1357_9000 + 32'(64 * ((5 * k) % 16));
        bit [31:0] moved  = a + 32'(64 * passed);
        bit [31:0] first  = moved + 32'(WINDOW) - 84;
        string     what   = $sformatf("range [%0d, %0d) behind a move of %0d words from word %0d",
                                      first, first + 30, passed, a[31:6]);

        advance_to(c, a, 7 * k + 1);
        clear_logs();
        send_span(c, a + 64, moved);
        send(c, a, 64);
        send(c, first, 30);
        send(c, first + 30, 4);
        drain();
        expect_back_to_back(passed - 1, passed, what);
        expect_logged(passed - 1, c, moved, '{}, {what, ", move"});
        expect_logged(passed, c, moved, '{first, first + 30}, {what, ", range"});
        expect_logged(passed + 1, c, moved, '{first, first + 34}, {what, ", beside its end"});
      end
    endtask

    // Right edge search at every bank offset, from an end word in bank 3 (11
    // for offsets 4 to 7) with the three words after it full and every later
    // word open. The block must end at the nearest zero, in the end word, in
    // the word after it or after the full words.
    task nearest_zero(bit [6:0] c);
      for (int k = 0; k < 12; k++) begin
        int        end_bank = (k >= 4 && k < 8) ? 11 : 3;
        int        distance = (end_bank + 12 - k) % 12;
        bit [31:0] a        = 32'h0ACE_4000 + 32'(64 * ((3 * k) % 8));
        bit [31:0] w        = a + 32'(64 * distance);
        string     what     = $sformatf("nearest zero, end word %0d words above %0d", distance, a);

        advance_to(c, a, k);
        clear_logs();
        send_span(c, w + 64, w + 256);
        send(c, w + 256, 10);
        send(c, w + 20, 20);
        if (distance > 0) send(c, w - 20, 20);
        send(c, w + 40, 24);
        drain();
        expect_logged(3, c, a, '{w + 64, w + 266}, {what, ", after the full words"});
        expect_logged(4, c, a, '{w + 20, w + 40, w + 64, w + 266}, {what, ", in the end word"});
        if (distance > 0) begin
          expect_logged(5, c, a, '{w - 20, w, w + 20, w + 40, w + 64, w + 266}, {what, ", in the word after"});
          expect_logged(6, c, a, '{w + 20, w + 266, w - 20, w}, {what, ", joined"});
        end else begin
          expect_logged(5, c, a, '{w + 20, w + 266}, {what, ", joined"});
        end
      end
    endtask

    // A full list whose oldest block starts 505 to 511 segments above A. A
    // has bit 2 set and bit 9 clear, the left edge the reverse, and bits 3 to
    // 8 are equal. A duplicate range and a range that takes in the newest
    // block must both keep the oldest one.
    task oldest_block_kept(bit [6:0] c);
      int ack_low [3] = '{4, 39, 60};
      int above [3]   = '{508, 505, 511};

      for (int k = 0; k < 3; k++) begin
        bit [31:0] a      = 32'h3579_0000 + 32'(64 * (3 * k + 1));
        bit [31:0] ack    = a + 32'(ack_low[k]);
        bit [31:0] oldest = ack + 32'(above[k]);
        string     what   = $sformatf("oldest block [%0d, %0d) above A %0d", oldest, oldest + 6, ack);

        advance_to(c, a, 2 * k);
        send(c, a, 7'(ack_low[k]));
        drain();
        clear_logs();
        send(c, oldest, 6);
        send(c, ack + 100, 10);
        send(c, ack + 600, 10);
        send(c, ack + 300, 20);
        send(c, ack - 40, 10);
        send(c, ack + 310, 20);
        drain();
        expect_logged(3, c, ack, '{ack + 300, ack + 320, ack + 600, ack + 610, ack + 100, ack + 110, oldest, oldest + 6},
                      {what, ", full list"});
        expect_logged(4, c, ack, '{ack + 300, ack + 320, ack + 600, ack + 610, ack + 100, ack + 110, oldest, oldest + 6},
                      {what, ", duplicate"});
        expect_logged(5, c, ack, '{ack + 300, ack + 330, ack + 600, ack + 610, ack + 100, ack + 110, oldest, oldest + 6},
                      {what, ", newest block taken in"});
      end
    endtask

    // A range two to seven slots behind the range that moves the window, so
    // that it takes the window from a slot in flight (2 to 4 behind) or from
    // context 0 (5 to 7), with the retire point R of the move. Its low word,
    // or in the second half of the table its high word, lies 15 to 24 words
    // above R, and at 12 banks the bank offset of R plus that distance is 24
    // to 35. A range just below it shows that its segments were set in the
    // right words.
    task word_far_above_retire(bit [6:0] c);
      int offset [23] = '{ 7,  2, 11,  5,  9, 11,  8, 10,  9, 11, 11,  6,  4, 10,  7, 11,  8, 10,  9, 11, 10, 11, 11};
      int move [23]   = '{ 8, 12,  5, 11, 10,  7, 12, 11, 12, 12, 12,  7, 12,  6,  9,  8, 11,  9, 11, 10, 12, 12, 12};
      int above [23]  = '{ 9, 11, 10, 11,  9, 11, 10, 10, 11, 10, 11, 10,  8,  9, 10,  8,  9, 10, 10, 10, 10, 10, 11};

      for (int k = 0; k < 46; k++) begin
        int        n      = k % 23;
        bit        high   = n >= 11;
        int        gap    = k < 23 ? 4 + n % 3 : 1 + n % 3;
        bit [31:0] a      = 32'h2A5C_0000 + 32'(64 * ((5 * k) % 16));
        bit [31:0] moved  = a + 32'(64 * move[n]);
        bit [31:0] first  = moved + 32'(64 * above[n] + (high ? 40 : 20));
        bit [6:0]  length = high ? 40 : 30;
        bit [31:0] right  = first + 32'(length) - moved > 32'(WINDOW) ? moved + 32'(WINDOW) : first + 32'(length);
        string     what   = $sformatf("range [%0d, %0d) %0d slots behind a move of %0d words from word %0d at bank offset %0d",
                                      first, first + 32'(length), gap + 1, move[n], a[31:6], offset[n]);

        advance_to(c, a, offset[n]);
        clear_logs();
        send_span(c, a + 64, moved);
        send(c, a, 64);
        send(c, first, length, gap);
        send(c, first - 4, 4);
        drain();
        if (take_log[move[n]] - take_log[move[n] - 1] != gap + 1)
          fail($sformatf("%s: taken %0d cycles after the move", what, take_log[move[n]] - take_log[move[n] - 1]));
        expect_logged(move[n] - 1, c, moved, '{}, {what, ", move"});
        expect_logged(move[n], c, moved, '{first, right}, {what, ", range"});
        expect_logged(move[n] + 1, c, moved, '{first - 4, right}, {what, ", below its start"});
      end
    endtask

    task test_depth();
      start_up();
      enable();
      wrap_offsets(20);
      top_at_wrap(40);
      far_jump(60);
      burst_across_wrap(61);
      duplicate_behind_move(62);
      range_behind_move(63);
      nearest_zero(64);
      oldest_block_kept(65);
      word_far_above_retire(66);
      expect_counters_exact();
    endtask

    // =======================================================================
    // Start of a run
    // =======================================================================

    function void setup();
      random_state = {32'h9e3779b9 ^ seed, 32'h7f4a7c15 + seed};
      void'(random32());
      failed         = 0;
      cycle          = 0;
      sampled        = 0;
      offering       = 0;
      offer_taken    = 0;
      offer.data     = 0;
      offer.gap      = 0;
      offer.has_expect = 0;
      offer.expected = 0;
      offer.line     = 0;
      source         = SRC_QUEUE;
      valid_gap_pct  = 0;
      withdraw_pct   = 0;
      ack_ready_pct  = 100;
      quiet          = 0;
      quiet_conn     = 0;
      pick           = PICK_HOT;
      wide_conns     = 96;
      one_conn       = 0;
      hold_pct       = 10;
      max_held       = 4;
      odd_pct        = 5;
      stream_left    = 0;
      for (int i = 0; i < 4; i++) hot[i] = 7'(i);
      reset_streams();
      range_number   = 0;
      command_id     = 0;
      closed_id      = 0;
      last_split     = -1;
      ranges_total   = 0;
      acks_total     = 0;
      max_latency    = 0;
      strict_latency = 0;
      vector_notes   = 0;
      core_resets    = 0;
      reg_resets     = 0;
      enable_in_flight = 0;
      rs_sampled     = 0;
      rs_ack         = 0;
      rs_req         = 0;
      rs_we          = 0;
      rs_rdata       = 0;
      rs_resets      = 0;
      rs_resets_before = 0;
      acked_resets   = 0;
      ack_waiting    = 0;
      ack_waiting_data = 0;
      last_ack_sampled = 0;
      last_ack_data  = 0;
      core_fell_cycle = 0;
      hold_at_slot   = 0;
      slot_held      = 0;
      drive_test_mode = 0;
      open_pushed    = 0;
      open_conn      = 0;
      port_fell_ns   = 0;
      port_ack_rose_ns = 0;
      rdata_next_edge = 0;
      rdata_first_ack = 0;
      withdrawn_live = 0;
      withdrawn_data = 0;
      window_conn    = 0;
      window_command = 0;
      window_base    = 0;
      last_req_cycle = 0;
      last_req_core_resets = 0;
      gap_seen       = 1;
      flight_seen    = 0;
      read_gap_seen  = 1;
      read_flight_seen = 0;
      watchdog_ns    = period_ns * (test_name == "vectors" ? 400000 : 130000);
      clear_model();
    endfunction

    task run();
      if (BANKS != 12 && BANKS != 16) fail($sformatf("SACK_BANKS is %0d, expected 12 or 16", BANKS));
      case (test_name)
        "workload":    test_workload();
        "burst":       test_burst();
        "random":      test_random();
        "edges":       test_edges();
        "registers":   test_registers();
        "resets_core": test_resets_core();
        "resets_port": test_resets_port();
        "resets_both": test_resets_both();
        "review":      test_review();
        "vectors":     test_vectors();
        "depth":       test_depth();
        default:       fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_pass();
    endtask

    // The waiting ACKs and the ranges in the pipeline are discarded, and the
    // register map and every connection return to their swept state.
    function void core_reset_fell();
      core_resets++;
      core_fell_cycle = cycle;
      case_core_fell_ns = $realtime;
      clear_model();
      ack_waiting = 0;
      sampled     = 0;
    endfunction

  endclass

  // ===========================================================================
  // Processes
  // ===========================================================================

  sack_bench    tb;

  // clocks
  initial begin
    clk = 0;
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    wait (configured);
    #(REG_PHASE);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2.0);
      reg_clk = 0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Inputs change a quarter cycle after the rising edge and outputs are
  // sampled just before the next one, so zero-delay netlists see no race.
  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      tb.core_edge();
      #(period_ns * 0.25);
      tb.core_drive();
      rng_valid = tb.drive_valid;
      rng_data  = tb.drive_data;
      ack_ready = tb.drive_ready;
      test_mode = tb.drive_test_mode;
      #(period_ns * 0.75 - 0.02);
      tb.core_sample();
    end
  end

  initial begin
    wait (configured);
    forever begin
      @(posedge reg_clk);
      #(REG_PERIOD - 0.1);
      tb.reg_sample();
    end
  end

  // resets act at once
  always @(negedge rst_n) begin
    if (configured) begin
      tb.core_reset_fell();
      #0.005;
      if (rng_ready) tb.fail("rng_ready still high just after rst_n fell");
      if (ack_valid) tb.fail("ack_valid still high just after rst_n fell");
    end
  end

  always @(posedge reg_ack) begin
    if (configured) tb.port_ack_rose_ns = $realtime;
  end

  always @(negedge reg_rst_n) begin
    if (configured) begin
      tb.port_fell_ns = $realtime;
      #0.005;
      if (reg_ack) tb.fail("reg_ack still high just after reg_rst_n fell");
    end
  end

  // main
  initial begin
    drive_rst_n     = 1;
    drive_reg_rst_n = 1;
    drive_reg_req   = 0;
    drive_reg_we    = 0;
    drive_reg_addr  = 0;
    drive_reg_wdata = 0;
    rst_n     = 1;
    reg_rst_n = 1;
    rng_valid = 0;
    rng_data  = 0;
    ack_ready = 0;
    reg_req   = 0;
    reg_we    = 0;
    reg_addr  = 0;
    reg_wdata = 0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    tb = new;
    tb.setup();
    configured = 1;
    tb.run();
  end

  // watchdog
  initial begin
    wait (configured);
    #(tb.watchdog_ns);
    tb.fail($sformatf("watchdog: run still going after %0.0f ns", tb.watchdog_ns));
  end

endmodule
