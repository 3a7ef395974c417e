// Reference model of the CQ moderation rules, the EQs and the MSI-X table
package eqm_model_pkg;

  // Event types
  localparam bit [2:0] EVENT_COUNT = 3'd0;
  localparam bit [2:0] EVENT_SOLICITED = 3'd1;
  localparam bit [2:0] EVENT_ERROR = 3'd2;
  localparam bit [2:0] EVENT_TIMER = 3'd3;
  localparam bit [2:0] EVENT_ARM = 3'd4;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int MAX_HYPOTHESES = 512;

  typedef struct {
    bit [11:0]  cq;
    bit [2:0]   kind;
    bit [6:0]   eq;
    bit [15:0]  producer;
    bit         optional;
    longint     due;
    longint     stale;
  } event_t;

  typedef struct {
    bit        enable;
    bit [1:0]  arm;
    bit        timer_set;
    bit [5:0]  deadline;
    bit        deadline_known;
    bit [5:0]  period;
    bit [7:0]  threshold;
    bit [7:0]  pending;
    bit [15:0] producer;
    bit [6:0]  eq;
    bit [8:0]  reserved;
    longint    deadline_start;
  } cq_state_t;

  // An arm or a timer fire whose place among the CQ's completions is not yet known
  typedef enum bit [1:0] {
    OP_ARM,
    OP_FIRE,
    OP_WRITE
  } op_kind_t;

  typedef struct {
    op_kind_t  kind;
    bit        solicited;
    bit [15:0] consumer;
    bit [63:0] word;
    longint    start;
    longint    close;
  } control_op_t;

  typedef struct {
    int     cq;
    longint start;
    longint open;
    longint close;
    bit     opened;
  } timer_window_t;

  typedef struct {
    int     cq;
    longint close;
  } settle_t;

  function automatic bit [63:0] pack_context(cq_state_t s);
    return {s.reserved, s.eq, s.producer, s.pending, s.threshold, s.period, s.deadline,
            s.timer_set, s.arm, s.enable};
  endfunction

  function automatic cq_state_t unpack_context(bit [63:0] word);
    cq_state_t s;
    s.enable = word[0];
    s.arm = word[2:1];
    s.timer_set = word[3];
    s.deadline = word[9:4];
    s.deadline_known = 1'b1;
    s.period = word[15:10];
    s.threshold = word[23:16];
    s.pending = word[31:24];
    s.producer = word[47:32];
    s.eq = word[54:48];
    s.reserved = word[63:55];
    s.deadline_start = -1;
    return s;
  endfunction

  function automatic string kind_name(bit [2:0] kind);
    case (kind)
      EVENT_COUNT: return "count";
      EVENT_SOLICITED: return "solicited";
      EVENT_ERROR: return "error";
      EVENT_TIMER: return "timer";
      EVENT_ARM: return "arm";
      default: return "bad";
    endcase
  endfunction

  function automatic string event_text(event_t e);
    return $sformatf("cq %0d %s eq %0d producer %0d", e.cq, kind_name(e.kind), e.eq, e.producer);
  endfunction

  function automatic bit same_event(event_t a, event_t b);
    return a.cq == b.cq && a.kind == b.kind && a.eq == b.eq && a.producer == b.producer;
  endfunction

  // One possible history of a CQ
  class cq_hypothesis;
    cq_state_t   state;
    event_t      expected[$];
    control_op_t deferred[$];

    function cq_hypothesis copy();
      cq_hypothesis other = new();
      other.state = state;
      other.expected = expected;
      other.deferred = deferred;
      return other;
    endfunction

    function bit same(cq_hypothesis other);
      if (state != other.state || expected.size() != other.expected.size()
          || deferred.size() != other.deferred.size())
        return 1'b0;
      foreach (expected[i])
        if (!same_event(expected[i], other.expected[i]) || expected[i].optional != other.expected[i].optional)
          return 1'b0;
      foreach (deferred[i])
        if (deferred[i] != other.deferred[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit has_required();
      foreach (expected[i])
        if (!expected[i].optional)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit overdue(longint now);
      foreach (expected[i])
        if (!expected[i].optional && expected[i].due < now)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  typedef cq_hypothesis hypothesis_list_t[$];

  class eqm_model;
    // Settings
    longint now;
    int tick_cycles = 1000;
    int fire_latency = 200;
    int event_latency = 4000;
    int min_event_latency = 0;
    bit scan_may_lag;
    int arm_settle = 48;
    bit all_optional;
    longint optional_stale = NEVER;
    int errors;
    int most_hypotheses;

    // CQ state, as hypotheses over free orders
    hypothesis_list_t cq_list[4096];
    timer_window_t windows[$];
    settle_t settles[$];
    bit [4095:0] active;
    // Last cycle in which a deadline of each slice may still fire
    longint fire_close[8] = '{default: -1};

    // EQ context, with a copy held across a reset for EQEs already leaving
    bit [63:0] eq_base[128];
    bit [63:0] eq_control[128];
    bit [63:0] old_base[128];
    bit [63:0] old_control[128];
    longint eq_grace_end = -1;
    int events_dropped;

    // MSI-X table
    bit [63:0] msix_word[256];

    function new();
      cq_hypothesis h;
      for (int cq = 0; cq < 4096; cq++) begin
        h = new();
        h.state = unpack_context(64'd0);
        cq_list[cq].push_back(h);
      end
      foreach (eq_base[i]) begin
        eq_base[i] = 64'd0;
        eq_control[i] = 64'd0;
        old_base[i] = 64'd0;
        old_control[i] = 64'd0;
      end
      foreach (msix_word[i])
        msix_word[i] = 64'd0;
      active = '0;
      errors = 0;
      events_dropped = 0;
    endfunction

    function void error(string text);
      $display("ERROR model at cycle %0d: %s", now, text);
      errors++;
    endfunction

    function bit eq_enabled(bit [6:0] eq);
      return eq_control[eq][29];
    endfunction

    // Moderation rules

    function void add_event(cq_hypothesis h, int cq, bit [2:0] kind);
      event_t e;
      e.cq = cq[11:0];
      e.kind = kind;
      e.eq = h.state.eq;
      e.producer = h.state.producer;
      e.optional = all_optional || !eq_enabled(h.state.eq);
      e.due = now + event_latency;
      e.stale = all_optional ? optional_stale : NEVER;
      h.expected.push_back(e);
      h.state.arm = 2'd0;
      h.state.pending = 8'd0;
      h.state.timer_set = 1'b0;
      active[cq] = 1'b1;
    endfunction

    function void start_deadline(cq_hypothesis h, int cq);
      timer_window_t w;
      h.state.timer_set = 1'b1;
      h.state.deadline_known = 1'b0;
      h.state.deadline_start = now;
      foreach (windows[i])
        if (windows[i].cq == cq && windows[i].start == now)
          return;
      w.cq = cq;
      w.start = now;
      w.open = now + longint'(h.state.period - 1) * tick_cycles - 8 + min_event_latency;
      w.close = now + longint'(h.state.period) * tick_cycles + fire_latency;
      // A lagging scan may clamp the deadline to S + 63, which can come sooner than P - 1 ticks
      if (scan_may_lag) begin
        w.open = now;
        w.close = now + fire_latency;
      end
      w.opened = 1'b0;
      windows.push_back(w);
    endfunction

    function void apply_completion(cq_hypothesis h, int cq, bit [127:0] record);
      bit fire;
      bit [7:0] limit;
      if (!h.state.enable)
        return;
      h.state.producer++;
      if (h.state.pending != 8'hff)
        h.state.pending++;
      limit = (h.state.threshold == 0) ? 8'd1 : h.state.threshold;
      fire = 1'b0;
      if (h.state.arm == 2'd1 || h.state.arm == 2'd3)
        fire = record[13] || record[12] || h.state.pending >= limit;
      else if (h.state.arm == 2'd2)
        fire = record[13] || record[12];
      if (fire)
        add_event(h, cq, record[13] ? EVENT_ERROR : record[12] ? EVENT_SOLICITED : EVENT_COUNT);
      else if ((h.state.arm == 2'd1 || h.state.arm == 2'd3) && h.state.period != 0 && !h.state.timer_set)
        start_deadline(h, cq);
    endfunction

    function void apply_control(cq_hypothesis h, int cq, control_op_t op);
      if (op.kind == OP_WRITE) begin
        h.state = unpack_context(op.word);
        return;
      end
      if (op.kind == OP_FIRE) begin
        if (!h.state.timer_set || h.state.deadline_start != op.start)
          return;
        h.state.timer_set = 1'b0;
        if ((h.state.arm == 2'd1 || h.state.arm == 2'd3) && h.state.pending != 0)
          add_event(h, cq, EVENT_TIMER);
        return;
      end
      if (!h.state.enable)
        return;
      h.state.arm = op.solicited ? 2'd2 : 2'd1;
      if (!op.solicited && h.state.producer != op.consumer)
        add_event(h, cq, EVENT_ARM);
    endfunction

    // Hypothesis bookkeeping

    function void dedup(int cq);
      hypothesis_list_t kept;
      bit found;
      foreach (cq_list[cq][i]) begin
        found = 1'b0;
        foreach (kept[j])
          if (kept[j].same(cq_list[cq][i])) begin
            found = 1'b1;
            break;
          end
        if (!found)
          kept.push_back(cq_list[cq][i]);
      end
      cq_list[cq] = kept;
      if (kept.size() > most_hypotheses)
        most_hypotheses = kept.size();
      if (kept.size() > MAX_HYPOTHESES)
        error($sformatf("cq %0d: %0d open orders, beyond what the model follows", cq, kept.size()));
    endfunction

    // Every hypothesis splits into the ones that apply 0, 1, ... of its deferred operations now.
    function void expand(int cq);
      hypothesis_list_t grown;
      cq_hypothesis h;
      foreach (cq_list[cq][i]) begin
        grown.push_back(cq_list[cq][i]);
        h = cq_list[cq][i];
        while (h.deferred.size() > 0) begin
          h = h.copy();
          apply_control(h, cq, h.deferred.pop_front());
          grown.push_back(h);
        end
      end
      cq_list[cq] = grown;
      dedup(cq);
    endfunction

    // Applies every deferred operation up to the last one whose time has run out.
    function void settle(int cq);
      int last;
      foreach (cq_list[cq][i]) begin
        last = -1;
        foreach (cq_list[cq][i].deferred[j])
          if (cq_list[cq][i].deferred[j].close <= now)
            last = j;
        for (int j = 0; j <= last; j++)
          apply_control(cq_list[cq][i], cq, cq_list[cq][i].deferred.pop_front());
      end
      dedup(cq);
    endfunction

    function void defer(int cq, control_op_t op);
      foreach (cq_list[cq][i])
        cq_list[cq][i].deferred.push_back(op);
      dedup(cq);
    endfunction

    // Port operations

    function void completion(int cq, bit [127:0] record);
      if (cq_list[cq].size() > 1 || cq_list[cq][0].deferred.size() > 0)
        expand(cq);
      foreach (cq_list[cq][i])
        apply_completion(cq_list[cq][i], cq, record);
      if (cq_list[cq].size() > 1)
        dedup(cq);
    endfunction

    function void arm(int cq, bit solicited, bit [15:0] consumer);
      control_op_t op;
      settle_t s;
      op.kind = OP_ARM;
      op.solicited = solicited;
      op.consumer = consumer;
      op.word = 64'd0;
      op.start = -1;
      op.close = now + arm_settle;
      defer(cq, op);
      s.cq = cq;
      s.close = op.close;
      settles.push_back(s);
    endfunction

    // Called once per clk_core cycle: opens and closes the timer windows and arm settles.
    function void advance(longint cycle);
      control_op_t op;
      settle_t s;
      int due[$];
      now = cycle;
      foreach (windows[i])
        if (!windows[i].opened && windows[i].open <= now) begin
          windows[i].opened = 1'b1;
          if (windows[i].close > fire_close[windows[i].cq >> 9])
            fire_close[windows[i].cq >> 9] = windows[i].close;
          op.kind = OP_FIRE;
          op.solicited = 1'b0;
          op.consumer = 16'd0;
          op.word = 64'd0;
          op.start = windows[i].start;
          op.close = windows[i].close;
          defer(windows[i].cq, op);
          s.cq = windows[i].cq;
          s.close = windows[i].close;
          settles.push_back(s);
        end
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].opened)
          windows.delete(i);
      for (int i = settles.size() - 1; i >= 0; i--)
        if (settles[i].close <= now) begin
          due.push_back(settles[i].cq);
          settles.delete(i);
        end
      foreach (due[i])
        settle(due[i]);
    endfunction

    // Settles whose operation is still open in some history
    function int open_settles();
      int count;
      count = 0;
      foreach (settles[i])
        foreach (cq_list[settles[i].cq][j])
          if (cq_list[settles[i].cq][j].deferred.size() > 0) begin
            count++;
            break;
          end
      return count;
    endfunction

    function bit busy(int cq);
      foreach (settles[i])
        if (settles[i].cq == cq)
          return 1'b1;
      foreach (windows[i])
        if (windows[i].cq == cq)
          return 1'b1;
      return 1'b0;
    endfunction

    // Drops hypotheses that miss an event's due time while another one does not.
    function void check_due();
      hypothesis_list_t kept;
      for (int cq = 0; cq < 4096; cq++) begin
        if (!active[cq])
          continue;
        kept.delete();
        foreach (cq_list[cq][i])
          if (!cq_list[cq][i].overdue(now))
            kept.push_back(cq_list[cq][i]);
        if (kept.size() == 0) begin
          error($sformatf("cq %0d: event %s not seen by its due cycle", cq,
                          event_text(first_required(cq))));
          foreach (cq_list[cq][i])
            foreach (cq_list[cq][i].expected[j])
              cq_list[cq][i].expected[j].optional = 1'b1;
        end else
          cq_list[cq] = kept;
      end
    endfunction

    function event_t first_required(int cq);
      event_t none;
      foreach (cq_list[cq][0].expected[j])
        if (!cq_list[cq][0].expected[j].optional)
          return cq_list[cq][0].expected[j];
      return none;
    endfunction

    // Matches an event that left the block, and returns 0 when no history allows it.
    function bit observe(event_t seen);
      hypothesis_list_t kept;
      int cq;
      bit matched;
      bit stale;
      cq = seen.cq;
      expand(cq);
      stale = 1'b0;
      foreach (cq_list[cq][i]) begin
        matched = 1'b0;
        while (cq_list[cq][i].expected.size() > 0) begin
          if (same_event(cq_list[cq][i].expected[0], seen)) begin
            matched = 1'b1;
            if (cq_list[cq][i].expected[0].stale < now)
              stale = 1'b1;
            void'(cq_list[cq][i].expected.pop_front());
            break;
          end
          if (!cq_list[cq][i].expected[0].optional)
            break;
          void'(cq_list[cq][i].expected.pop_front());
        end
        if (matched)
          kept.push_back(cq_list[cq][i]);
      end
      if (kept.size() == 0) begin
        error($sformatf("unexpected event %s; model expects %s", event_text(seen), expected_text(cq)));
        return 1'b0;
      end
      cq_list[cq] = kept;
      dedup(cq);
      if (stale)
        error($sformatf("stale event after a reset: %s", event_text(seen)));
      return 1'b1;
    endfunction

    function string expected_text(int cq);
      string text;
      text = "";
      foreach (cq_list[cq][i]) begin
        text = {text, $sformatf("[%0d:", i)};
        foreach (cq_list[cq][i].expected[j])
          text = {text, " ", cq_list[cq][i].expected[j].optional ? "(" : "",
                  kind_name(cq_list[cq][i].expected[j].kind),
                  $sformatf("@%0d", cq_list[cq][i].expected[j].producer),
                  cq_list[cq][i].expected[j].optional ? ")" : ""};
        foreach (cq_list[cq][i].deferred[j])
          text = {text, " +", cq_list[cq][i].deferred[j].kind.name(),
                  $sformatf("<%0d", cq_list[cq][i].deferred[j].close)};
        text = {text, $sformatf(" state %h]", pack_context(cq_list[cq][i].state))};
        if (i >= 3) begin
          text = {text, " ..."};
          break;
        end
      end
      return text;
    endfunction

    // Ring access to the CQ context

    function void write_context(int cq, bit [63:0] word);
      expand(cq);
      foreach (cq_list[cq][i]) begin
        cq_list[cq][i].state = unpack_context(word);
        cq_list[cq][i].deferred.delete();
      end
      dedup(cq);
    endfunction

    // A ring write to a CQ that may have completions in flight lands somewhere
    // between the frame's start and its return.
    function void start_write(int cq, bit [63:0] word);
      control_op_t op;
      op.kind = OP_WRITE;
      op.solicited = 1'b0;
      op.consumer = 16'd0;
      op.word = word;
      op.start = -1;
      op.close = NEVER;
      defer(cq, op);
    endfunction

    function void finish_write(int cq);
      foreach (cq_list[cq][i])
        foreach (cq_list[cq][i].deferred[j])
          if (cq_list[cq][i].deferred[j].kind == OP_WRITE)
            cq_list[cq][i].deferred[j].close = now;
      settle(cq);
    endfunction

    function bit read_context(int cq, bit [63:0] word);
      hypothesis_list_t kept;
      bit [63:0] mask;
      expand(cq);
      foreach (cq_list[cq][i]) begin
        mask = cq_list[cq][i].state.deadline_known ? ~64'd0 : ~64'h3f0;
        if (((pack_context(cq_list[cq][i].state) ^ word) & mask) == 64'd0)
          kept.push_back(cq_list[cq][i]);
      end
      if (kept.size() == 0) begin
        error($sformatf("cq %0d context read %h; model holds %s", cq, word, expected_text(cq)));
        return 1'b0;
      end
      cq_list[cq] = kept;
      return 1'b1;
    endfunction

    function bit [15:0] producer_of(int cq);
      return cq_list[cq][0].state.producer;
    endfunction

    function bit settled(int cq);
      return cq_list[cq].size() == 1 && cq_list[cq][0].deferred.size() == 0;
    endfunction

    // Every event still owed: the run ends with none.
    function int outstanding(bit report);
      int count;
      bit clear;
      count = 0;
      for (int cq = 0; cq < 4096; cq++) begin
        if (!active[cq])
          continue;
        clear = 1'b0;
        foreach (cq_list[cq][i])
          if (!cq_list[cq][i].has_required() && cq_list[cq][i].deferred.size() == 0)
            clear = 1'b1;
        if (!clear) begin
          count++;
          if (report)
            error($sformatf("cq %0d: still expects %s", cq, expected_text(cq)));
        end
      end
      return count;
    endfunction

    // Resets

    // Events still owed may be lost, and may not appear after the given cycle.
    function void lose_events(longint stale_after);
      for (int cq = 0; cq < 4096; cq++)
        if (active[cq])
          foreach (cq_list[cq][i])
            foreach (cq_list[cq][i].expected[j])
              if (!cq_list[cq][i].expected[j].optional) begin
                cq_list[cq][i].expected[j].optional = 1'b1;
                cq_list[cq][i].expected[j].stale = stale_after;
              end
    endfunction

    function void clear_contexts();
      for (int cq = 0; cq < 4096; cq++) begin
        foreach (cq_list[cq][i]) begin
          cq_list[cq][i].state = unpack_context(64'd0);
          cq_list[cq][i].deferred.delete();
        end
        if (cq_list[cq].size() > 1)
          dedup(cq);
      end
      windows.delete();
      settles.delete();
      tick_cycles = 1000;
    endfunction

    function void clear_eqs(longint grace_end);
      foreach (eq_base[i]) begin
        old_base[i] = eq_base[i];
        old_control[i] = eq_control[i];
        eq_base[i] = 64'd0;
        eq_control[i] = 64'd0;
      end
      eq_grace_end = grace_end;
    endfunction

    function void clear_msix();
      foreach (msix_word[i])
        msix_word[i] = 64'd0;
    endfunction

    // EQ producer

    // Checks both beats of one EQE against its EQ and returns the event that it carries.
    function bit check_eqe(bit [255:0] beat0, bit [255:0] beat1, bit [63:0] address0,
                           bit [63:0] address1, longint beat0_cycle, output event_t seen,
                           output bit [7:0] vector);
      bit [63:0] base;
      bit [63:0] control;
      bit [6:0] eq;
      bit [15:0] index;
      bit [15:0] producer;
      bit [3:0] log_size;
      bit [15:0] last;
      bit use_old;
      bit ok;
      ok = 1'b1;
      seen.cq = beat0[139:128];
      seen.kind = beat0[142:140];
      seen.eq = beat0[150:144];
      seen.producer = beat0[167:152];
      seen.optional = 1'b0;
      seen.due = 0;
      seen.stale = NEVER;
      eq = seen.eq;
      index = beat1[15:0];
      if (beat0[127:0] != 0 || beat0[143] || beat0[151] || beat0[255:168] != 0 || beat1[254:16] != 0) begin
        error($sformatf("EQE %s index %0d has bits set outside its fields: %h %h", event_text(seen), index,
                        beat0, beat1));
        ok = 1'b0;
      end
      if (seen.kind > EVENT_ARM) begin
        error($sformatf("EQE of eq %0d has event type %0d", eq, seen.kind));
        ok = 1'b0;
      end
      use_old = beat0_cycle < eq_grace_end;
      base = use_old ? old_base[eq] : eq_base[eq];
      control = use_old ? old_control[eq] : eq_control[eq];
      vector = control[28:21];
      if (!control[29]) begin
        error($sformatf("EQE index %0d for eq %0d, which is not enabled", index, eq));
        return 1'b0;
      end
      producer = control[15:0];
      log_size = control[19:16];
      if (index != producer || beat1[255] != control[20]) begin
        error($sformatf("eq %0d: EQE index %0d owner %0d, expected index %0d owner %0d", eq, index,
                        beat1[255], producer, control[20]));
        ok = 1'b0;
      end
      if (address0 != {base[63:6], 6'd0} + 64'(index) * 64 || address1 != address0 + 64'd32) begin
        error($sformatf("eq %0d index %0d: beat addresses %h %h, base %h", eq, index, address0,
                        address1, base));
        ok = 1'b0;
      end
      last = 16'((32'd1 << log_size) - 1);
      if (producer == last) begin
        control[15:0] = 16'd0;
        control[20] = ~control[20];
      end else
        control[15:0] = producer + 16'd1;
      if (use_old)
        old_control[eq] = control;
      else
        eq_control[eq] = control;
      return ok;
    endfunction
  endclass

endpackage
