// Reference model of chabahar_cor at the level of sample indices and registers

package cor_model_pkg;

  localparam int DUMP = 1024;
  localparam int HOLD = 16;
  localparam int STROBE = 32;
  localparam int MAX_LAGS = 32;
  localparam int FLIP_LIMIT = 600;

  // Margins in core cycles. A control write closer than GUARD to a boundary
  // may be seen on either side of it, so the bench keeps its writes out of
  // that zone and the model reports any that land there. Status bits are
  // not compared within GUARD of a boundary nor within SETTLE of a write.
  localparam int GUARD = 48;
  localparam int SETTLE = 8;
  localparam int FLIP_SLACK = 16;

  typedef enum int {RUNNING, KEPT, DROPPED, ABANDONED} fate_e;
  typedef enum int {F_READY, F_OVERRUN, F_ABANDONED, F_BUSY, F_SEQ, F_IRQ_EN, F_DROPPED,
                    F_OVERRUN_IRQ_EN} field_e;
  localparam int FIELDS = 8;
  localparam int DROPPED_MAX = 'hFFFF;
  localparam int OPEN = 32'h7FFF_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  class cor_integration;
    int epoch;
    int start;
    int dumps;
    int stop;
    int seq;
    fate_e fate;
    bit reset_hit;
    bit computed;
    int sums[16][MAX_LAGS][2];
    int counts[64];
    longint pairs;

    function new(int epoch, int start, int dumps);
      this.epoch = epoch;
      this.start = start;
      this.dumps = dumps;
      this.stop = start + dumps * DUMP;
      this.seq = 0;
      this.fate = RUNNING;
      this.reset_hit = 0;
      this.computed = 0;
      this.pairs = 0;
    endfunction
  endclass

  // One change of a status field or of the result that a read returns.
  // Inside [from, to] either the old or the new value may be read.
  class cor_change;
    int from;
    int to;
    int value;
    cor_integration owner;

    function new(int from, int to, int value, cor_integration owner);
      this.from = from;
      this.to = to;
      this.value = value;
      this.owner = owner;
    endfunction
  endclass

  // Byte order of one tile column on the dump chain
  class cor_chain;
    int lags;
    byte unsigned bytes[$];
    bit bubble[$];

    function new(int lags);
      this.lags = lags;
    endfunction

    // sums[row][slot][part], 16-bit window sums as the tiles hold them.
    // A bubble carries whatever the tile above held before its dump, which
    // no one reads; it is given here as 'filler'.
    function void pack(shortint sums[4][MAX_LAGS][2], byte unsigned filler = 0);
      bytes.delete();
      bubble.delete();
      for (int row = 0; row < 4; row++) begin
        if (row > 0) begin
          bytes.push_back(filler);
          bubble.push_back(1);
        end
        for (int slot = 0; slot < lags; slot++)
          for (int part = 0; part < 2; part++) begin
            bytes.push_back(sums[row][slot][part][15:8]);
            bubble.push_back(0);
            bytes.push_back(sums[row][slot][part][7:0]);
            bubble.push_back(0);
          end
      end
    endfunction

    function void unpack(output shortint sums[4][MAX_LAGS][2]);
      int pos = 0;
      for (int row = 0; row < 4; row++) begin
        if (row > 0) pos++;
        for (int slot = 0; slot < MAX_LAGS; slot++)
          for (int part = 0; part < 2; part++) begin
            if (slot < lags) begin
              sums[row][slot][part] = {bytes[pos], bytes[pos + 1]};
              pos += 2;
            end else
              sums[row][slot][part] = 0;
          end
      end
    endfunction

    // Round trip on pseudo-random sums; returns the number of faults
    function int self_check(int unsigned seed);
      shortint sums[4][MAX_LAGS][2];
      shortint back[4][MAX_LAGS][2];
      int faults = 0;
      int unsigned state = seed | 1;
      for (int row = 0; row < 4; row++)
        for (int slot = 0; slot < MAX_LAGS; slot++)
          for (int part = 0; part < 2; part++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            sums[row][slot][part] = (slot < lags) ? state[15:0] : 16'd0;
          end
      pack(sums, state[31:24]);
      if (bytes.size() != 16 * lags + 3) faults++;
      foreach (bubble[pos])
        if (bubble[pos] != (pos == 4 * lags || pos == 8 * lags + 1 || pos == 12 * lags + 2)) faults++;
      if (bytes[0] != sums[0][0][0][15:8] || bytes[3] != sums[0][0][1][7:0]) faults++;
      unpack(back);
      for (int row = 0; row < 4; row++)
        for (int slot = 0; slot < MAX_LAGS; slot++)
          for (int part = 0; part < 2; part++)
            if (back[row][slot][part] != sums[row][slot][part]) faults++;
      return faults;
    endfunction
  endclass

  class cor_model;
    int lags;
    int errors;
    int max_messages;
    bit verbose;

    // registers on axi_rst_n
    bit enable;
    bit align;
    bit irq_en;
    bit overrun_irq_en;
    int dumps_reg;
    byte unsigned thresh[8];

    // core state on rst_n
    int epoch;
    int last_index;
    byte level_re[$];
    byte level_im[$];
    bit strobe_before;
    bit strobe_pending;
    int strobe_boundary;
    int next_grid;
    int last_boundary;
    int last_control;
    int thresh_changes[$];
    int thresh_clears[$];
    int reset_from;
    int reset_to;
    int reset_clear;
    cor_integration current;
    cor_integration pending_flip;
    cor_integration fate_pending;
    int fate_boundary;
    cor_change overrun_pending;
    cor_integration integrations[$];
    bit ready;
    bit overrun;
    bit abandoned;
    int seq;
    int abandoned_count;
    int dropped_count;
    int discarded_windows;

    int init_value[FIELDS];
    cor_change changes[FIELDS][$];
    cor_change buffer_changes[$];
    cor_change count_changes[$];

    function new(int lags);
      this.lags = lags;
      errors = 0;
      max_messages = 30;
      verbose = 0;
      enable = 0;
      align = 0;
      irq_en = 0;
      overrun_irq_en = 0;
      dumps_reg = 0;
      foreach (thresh[s]) thresh[s] = 0;
      epoch = 0;
      reset_from = OPEN;
      reset_to = OPEN;
      reset_clear = OPEN;
      clear_core();
    endfunction

    function void report(string text);
      errors++;
      if (errors <= max_messages) $display("MODEL ERROR: %s", text);
    endfunction

    function void clear_core();
      last_index = -1;
      level_re.delete();
      level_im.delete();
      strobe_before = 0;
      strobe_pending = 0;
      strobe_boundary = 0;
      next_grid = DUMP;
      last_boundary = -1000000;
      last_control = -1000000;
      thresh_changes.delete();
      thresh_clears.delete();
      current = null;
      pending_flip = null;
      fate_pending = null;
      fate_boundary = -1;
      overrun_pending = null;
      integrations.delete();
      ready = 0;
      overrun = 0;
      abandoned = 0;
      seq = 0;
      abandoned_count = 0;
      dropped_count = 0;
      discarded_windows = 0;
      for (int f = 0; f < FIELDS; f++) begin
        init_value[f] = 0;
        changes[f].delete();
      end
      init_value[F_IRQ_EN] = irq_en;
      init_value[F_OVERRUN_IRQ_EN] = overrun_irq_en;
      buffer_changes.delete();
      count_changes.delete();
    endfunction

    // Core reset asserted: everything on rst_n starts over. An AXI reset
    // still held carries over to the new edge count as held from before
    // edge 0.
    function void core_reset();
      if (reset_clear != OPEN) clear_axi_registers(-1);
      if (reset_from != OPEN && reset_to == OPEN) reset_from = -1;
      else reset_from = OPEN;
      reset_to = OPEN;
      epoch++;
      clear_core();
    endfunction

    // AXI reset asserted at core index 'at' (negative while the core is in
    // reset). The slave's reset is held from core edge 'from', and CTRL,
    // DUMPS and THRESH clear two edges later. A placed reset is one that the
    // bench puts at an exact edge near a boundary and checks itself, so it
    // is not reported.
    function void axi_reset(int at, int from, bit placed = 0);
      bit running = (current != null);
      if (at < 0) begin
        clear_axi_registers(-1);
        reset_from = -1;
        reset_to = OPEN;
        return;
      end
      if (!placed && (enable || align || running)) control_event(at, "AXI reset");
      reset_from = from;
      reset_to = OPEN;
      reset_clear = from + 2;
    endfunction

    // AXI reset released; the slave's reset is no longer held from core
    // edge 'to' on (negative while the core is in reset)
    function void axi_reset_end(int to);
      reset_to = to;
    endfunction

    function bit reset_held(int at);
      return at >= reset_from && at < reset_to;
    endfunction

    // The sample captured at 'at' is the first requantized with THRESH 0
    function void clear_axi_registers(int at);
      reset_clear = OPEN;
      if (irq_en) log_change(F_IRQ_EN, at - SETTLE, at + SETTLE, 0, null);
      if (overrun_irq_en) log_change(F_OVERRUN_IRQ_EN, at - SETTLE, at + SETTLE, 0, null);
      enable = 0;
      align = 0;
      irq_en = 0;
      overrun_irq_en = 0;
      dumps_reg = 0;
      foreach (thresh[s]) begin
        if (thresh[s] != 0 && at >= 0) thresh_clears.push_back(at);
        thresh[s] = 0;
      end
    endfunction

    function void log_change(field_e field, int from, int to, int value, cor_integration owner);
      cor_change entry = new(from, to, value, owner);
      changes[field].push_back(entry);
    endfunction

    // Value of a field for a read at core index 'at'; care is low where
    // the specification leaves the cycle of a change free
    function void expect_field(field_e field, int at, output int value, output bit care);
      value = init_value[field];
      care = 1;
      for (int i = 0; i < changes[field].size(); i++) begin
        cor_change entry = changes[field][i];
        if (at > entry.to) begin
          value = entry.value;
        end else if (at >= entry.from) begin
          value = entry.value;
          care = 0;
        end
      end
    endfunction

    // Integration whose counts (or buffer) a read at 'at' returns
    function cor_integration owner_at(bit counts, int at, output bit care);
      cor_integration owner = null;
      int size = counts ? count_changes.size() : buffer_changes.size();
      care = 1;
      for (int i = 0; i < size; i++) begin
        cor_change entry = counts ? count_changes[i] : buffer_changes[i];
        if (at > entry.to) begin
          owner = entry.owner;
        end else if (at >= entry.from) begin
          owner = entry.owner;
          care = 0;
        end
      end
      return owner;
    endfunction

    // Requantization to the signed level (+3, +1, -1, -3)
    static function byte level(byte value, byte unsigned threshold);
      int v = value;
      int t = threshold;
      if (v >= t) return 3;
      if (v >= 0) return 1;
      if (v >= -t) return -1;
      return -3;
    endfunction

    static function int code(byte lvl);
      return (lvl < 0 ? 2 : 0) + ((lvl == 3 || lvl == -3) ? 1 : 0);
    endfunction

    function void control_event(int at, string what);
      if (at < 0) return;
      if (at - last_boundary <= GUARD)
        report($sformatf("%s at index %0d is %0d cycles after boundary %0d", what, at,
                         at - last_boundary, last_boundary));
      last_control = at;
    endfunction

    // One captured sample at core index 'at'
    function void sample(int at, logic [3:0] x_valid, logic [31:0] x_re, logic [31:0] x_im,
                         logic [3:0] y_valid, logic [31:0] y_re, logic [31:0] y_im,
                         logic strobe);
      logic [3:0] valid_bits[2];
      logic [31:0] re_bits[2];
      logic [31:0] im_bits[2];
      bit rising;

      if (at != last_index + 1) report($sformatf("sample index %0d after %0d", at, last_index));
      last_index = at;
      if (at == reset_clear) clear_axi_registers(at);
      if (current != null)
        if (reset_held(at)) current.reset_hit = 1;

      valid_bits[0] = x_valid;
      valid_bits[1] = y_valid;
      re_bits[0] = x_re;
      re_bits[1] = y_re;
      im_bits[0] = x_im;
      im_bits[1] = y_im;
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < 4; i++) begin
          int s = 4 * side + i;
          if (valid_bits[side][i] === 1'b1 && at >= HOLD) begin
            level_re.push_back(level(re_bits[side][8*i +: 8], thresh[s]));
            level_im.push_back(level(im_bits[side][8*i +: 8], thresh[s]));
          end else begin
            level_re.push_back(0);
            level_im.push_back(0);
          end
        end

      // boundary at this Y index
      if (strobe_pending && at == strobe_boundary) begin
        strobe_pending = 0;
        boundary(at, 1, at != next_grid);
      end else if (at == next_grid) begin
        boundary(at, 0, 0);
      end

      // strobe edge; a boundary reached at this index is no longer pending
      rising = (strobe === 1'b1) && !strobe_before;
      strobe_before = (strobe === 1'b1);
      if (rising && !strobe_pending) begin
        strobe_pending = 1;
        strobe_boundary = at + STROBE;
      end
    endfunction

    function void boundary(int b, bit named, bit moved);
      bit completed = 0;
      bit was_busy = (current != null);

      if (b - last_control <= GUARD)
        report($sformatf("boundary %0d is %0d cycles after a control write at %0d", b,
                         b - last_control, last_control));
      if (moved) discarded_windows++;
      last_boundary = b;
      next_grid = b + DUMP;

      // An integration in progress at any edge at which the AXI slave is
      // held in reset is abandoned at its next boundary, even at its end.
      if (current != null) begin
        if (current.reset_hit) begin
          abandon(b);
        end else if (b == current.stop) begin
          completed = 1;
          if (verbose) $display("model: integration %0d..%0d kept %0d", current.start, b, !ready);
          if (fate_boundary == b) fate_pending = current;
          else if (!ready) keep(current, b);
          else drop(current, b);
          current = null;
        end else if (named || !enable) begin
          abandon(b);
        end
      end

      // nested on purpose: Verilator 5.046 miscompiles 'handle == null && x' in class methods
      if (current == null) begin
        if (enable && (!align || named || completed)) begin
          current = new(epoch, b, dumps_reg + 1);
          current.reset_hit = reset_held(b);
          integrations.push_back(current);
        end
      end

      if ((current != null) != was_busy)
        log_change(F_BUSY, b - GUARD, b + GUARD, current != null, null);
      if (verbose)
        $display("model: boundary %0d named %0d moved %0d, running %0d..%0d", b, named, moved,
                 running_start(), running_start() + running_dumps() * DUMP);
    endfunction

    function void abandon(int b);
      if (verbose) $display("model: integration %0d..%0d abandoned at %0d", current.start, current.stop, b);
      current.fate = ABANDONED;
      abandoned_count++;
      if (!abandoned) log_change(F_ABANDONED, b - GUARD, b + GUARD, 1, null);
      abandoned = 1;
      current = null;
    endfunction

    function void keep(cor_integration rec, int b);
      cor_change entry;
      seq++;
      rec.fate = KEPT;
      rec.seq = seq;
      ready = 1;
      pending_flip = rec;
      log_change(F_READY, b + 1, b + FLIP_LIMIT + FLIP_SLACK, 1, null);
      log_change(F_SEQ, b + 1, b + FLIP_LIMIT + FLIP_SLACK, seq, null);
      entry = new(b - GUARD, b + GUARD, 0, rec);
      count_changes.push_back(entry);
      entry = new(b + 1, b + FLIP_LIMIT + FLIP_SLACK, 0, rec);
      buffer_changes.push_back(entry);
    endfunction

    // DROPPED counts every drop and holds at its top
    function void drop(cor_integration rec, int b);
      rec.fate = DROPPED;
      dropped_count++;
      if (dropped_count <= DROPPED_MAX) log_change(F_DROPPED, b - GUARD, b + GUARD, dropped_count, null);
      if (!overrun) log_change(F_OVERRUN, b - GUARD, b + GUARD, 1, null);
      overrun = 1;
    endfunction

    // A RELEASE that the bench writes at boundary b, where it meets the fate
    // decision. Either order is allowed, so the integration that completes
    // there waits for fate_seen, which gives the outcome that the bench read.
    function void fate_free(int b);
      fate_boundary = b;
      fate_pending = null;
    endfunction

    function void fate_seen(int at, bit kept);
      cor_integration rec = fate_pending;
      int b = fate_boundary;
      fate_boundary = -1;
      fate_pending = null;
      if (rec == null) begin
        report($sformatf("no integration completed at the contested boundary %0d", b));
        return;
      end
      if (ready) begin
        ready = 0;
        log_change(F_READY, at - SETTLE, at + SETTLE, 0, null);
      end
      if (kept) keep(rec, b);
      else drop(rec, b);
    endfunction

    // A STATUS W1C of OVERRUN that the bench writes at a drop. Until
    // overrun_seen gives the outcome, any value may be read from 'from' on.
    function void overrun_free(int from);
      overrun_pending = new(from, OPEN, overrun, null);
      changes[F_OVERRUN].push_back(overrun_pending);
    endfunction

    function void overrun_seen(int at, bit value);
      if (overrun_pending == null) return;
      overrun_pending.to = at;
      overrun_pending.value = value;
      overrun_pending = null;
      overrun = value;
    endfunction

    // READY seen high by the bench (irq or STATUS) at core index 'at'
    function void flip_seen(int at);
      if (pending_flip == null) return;
      if (at <= pending_flip.stop)
        report($sformatf("READY at %0d before the end %0d", at, pending_flip.stop));
      else if (at > pending_flip.stop + FLIP_LIMIT + FLIP_SLACK)
        report($sformatf("flip seen at %0d, %0d cycles after the end %0d", at,
                         at - pending_flip.stop, pending_flip.stop));
      for (int i = 0; i < changes[F_READY].size(); i++)
        if (changes[F_READY][i].to > at && changes[F_READY][i].from <= at) changes[F_READY][i].to = at;
      for (int i = 0; i < changes[F_SEQ].size(); i++)
        if (changes[F_SEQ][i].to > at && changes[F_SEQ][i].from <= at) changes[F_SEQ][i].to = at;
      foreach (buffer_changes[i])
        if (buffer_changes[i].to > at && buffer_changes[i].from <= at) buffer_changes[i].to = at;
      pending_flip = null;
    endfunction

    function logic [1:0] write_response(logic [12:0] addr);
      int a = {addr[12:2], 2'b00};
      if (a == 'h004 || a == 'h008 || a == 'h00C || a == 'h010) return OKAY;
      if (a >= 'h020 && a <= 'h03C) return OKAY;
      return SLVERR;
    endfunction

    // Register write that took effect at core index 'at'
    function void write(int at, logic [12:0] addr, logic [31:0] data);
      int a = {addr[12:2], 2'b00};
      case (a)
        'h004: begin
          if (data[0] != enable || data[1] != align) control_event(at, "CTRL write");
          if (data[2] != irq_en) log_change(F_IRQ_EN, at - SETTLE, at + SETTLE, data[2], null);
          if (data[3] != overrun_irq_en)
            log_change(F_OVERRUN_IRQ_EN, at - SETTLE, at + SETTLE, data[3], null);
          enable = data[0];
          align = data[1];
          irq_en = data[2];
          overrun_irq_en = data[3];
        end
        'h008: begin
          if (data[13:0] != dumps_reg) control_event(at, "DUMPS write");
          dumps_reg = data[13:0];
        end
        'h00C: begin
          if (data[1] && overrun) begin
            overrun = 0;
            log_change(F_OVERRUN, at - SETTLE, at + SETTLE, 0, null);
          end
          if (data[2] && abandoned) begin
            abandoned = 0;
            log_change(F_ABANDONED, at - SETTLE, at + SETTLE, 0, null);
          end
        end
        'h010: begin
          if (data[0]) begin
            if (pending_flip != null)
              report($sformatf("RELEASE at %0d while the flip of %0d is pending", at, pending_flip.stop));
            if (ready) begin
              control_event(at, "RELEASE");
              ready = 0;
              log_change(F_READY, at - SETTLE, at + SETTLE, 0, null);
            end
          end
        end
        default: begin
          if (a >= 'h020 && a <= 'h03C) begin
            int s = (a - 'h020) / 4;
            if (thresh[s] != data[7:0]) thresh_changes.push_back(at);
            thresh[s] = data[7:0];
          end
        end
      endcase
    endfunction

    // Sums and level counts of one integration from the captured samples
    function void compute(cor_integration rec);
      int samples = level_re.size() / 8;
      int first, length;
      byte lre[];
      byte lim[];
      int sum_re[16][MAX_LAGS];
      int sum_im[16][MAX_LAGS];
      int counts[64];
      longint pairs;
      if (rec.computed) return;
      if (rec.epoch != epoch) begin
        report($sformatf("integration at %0d belongs to an earlier core reset", rec.start));
        return;
      end
      if (samples < rec.stop + 4) begin
        report($sformatf("integration %0d..%0d computed with %0d samples", rec.start, rec.stop, samples));
        return;
      end
      foreach (thresh_changes[i])
        if (thresh_changes[i] >= rec.start - lags - 3 - GUARD && thresh_changes[i] <= rec.stop + 3 + GUARD)
          report($sformatf("threshold changed at %0d inside integration %0d..%0d",
                           thresh_changes[i], rec.start, rec.stop));
      // the X samples run from the start - (LAGS + 2) to the end + 2
      foreach (thresh_clears[i])
        if (thresh_clears[i] > rec.start - lags - 2 && thresh_clears[i] <= rec.stop + 2)
          report($sformatf("THRESH cleared by an AXI reset at %0d inside integration %0d..%0d",
                           thresh_clears[i], rec.start, rec.stop));

      // Work on local copies: class members in the inner loop are slow in Verilator
      first = rec.start - (lags + 3);
      if (first < 0) first = 0;
      length = rec.stop + 3 - first;
      lre = new[8 * length];
      lim = new[8 * length];
      for (int i = 0; i < 8 * length; i++) begin
        lre[i] = level_re[8 * first + i];
        lim[i] = level_im[8 * first + i];
      end
      for (int t = 0; t < 16; t++)
        for (int k = 0; k < MAX_LAGS; k++) begin
          sum_re[t][k] = 0;
          sum_im[t][k] = 0;
        end
      foreach (counts[i]) counts[i] = 0;
      pairs = 0;

      for (int n = rec.start - first; n < rec.stop - first; n++) begin
        for (int c = 0; c < 4; c++) begin
          int y_re = lre[8 * n + 4 + c];
          int y_im = lim[8 * n + 4 + c];
          if (y_re == 0) continue;
          for (int r = 0; r < 4; r++) begin
            int t = 4 * r + c;
            for (int k = 0; k < lags; k++) begin
              int x_index = n - (k + c - r);
              int x_re;
              int x_im;
              if (x_index + first < 0) continue;
              x_re = lre[8 * x_index + r];
              if (x_re == 0) continue;
              x_im = lim[8 * x_index + r];
              sum_re[t][k] += x_re * y_re + x_im * y_im;
              sum_im[t][k] += x_im * y_re - x_re * y_im;
              pairs++;
            end
          end
        end
        for (int st = 0; st < 8; st++) begin
          byte level_value = lre[8 * n + st];
          if (level_value != 0) begin
            counts[8 * st + code(level_value)]++;
            counts[8 * st + 4 + code(lim[8 * n + st])]++;
          end
        end
      end

      for (int t = 0; t < 16; t++)
        for (int k = 0; k < MAX_LAGS; k++) begin
          rec.sums[t][k][0] = sum_re[t][k];
          rec.sums[t][k][1] = sum_im[t][k];
        end
      rec.counts = counts;
      rec.pairs = pairs;
      rec.computed = 1;
    endfunction

    // Bytes that column 'column' sends down the dump chain for the window
    // starting at boundary 'start'
    function cor_chain column_chain(int column, int start);
      cor_chain chain = new(lags);
      cor_integration window = new(epoch, start, 1);
      shortint sums[4][MAX_LAGS][2];
      compute(window);
      for (int row = 0; row < 4; row++)
        for (int slot = 0; slot < MAX_LAGS; slot++)
          for (int part = 0; part < 2; part++)
            sums[row][slot][part] = window.sums[4 * row + column][slot][part][15:0];
      chain.pack(sums);
      return chain;
    endfunction

    // The chain bytes of every window of 'rec', summed, must give its
    // result; returns the first fault found
    function string check_chain(cor_integration rec);
      shortint sums[4][MAX_LAGS][2];
      int total[16][MAX_LAGS][2];
      for (int t = 0; t < 16; t++)
        for (int k = 0; k < lags; k++) begin
          total[t][k][0] = 0;
          total[t][k][1] = 0;
        end
      for (int column = 0; column < 4; column++)
        for (int start = rec.start; start < rec.stop; start += DUMP) begin
          cor_chain chain = column_chain(column, start);
          if (chain.bytes.size() != 16 * lags + 3)
            return $sformatf("column %0d sends %0d chain bytes", column, chain.bytes.size());
          chain.unpack(sums);
          for (int row = 0; row < 4; row++)
            for (int k = 0; k < lags; k++)
              for (int part = 0; part < 2; part++)
                total[4 * row + column][k][part] += sums[row][k][part];
        end
      for (int t = 0; t < 16; t++)
        for (int k = 0; k < lags; k++)
          for (int part = 0; part < 2; part++)
            if (total[t][k][part] != rec.sums[t][k][part])
              return $sformatf("chain bytes of tile %0d slot %0d give %0d, the result %0d", t, k,
                               total[t][k][part], rec.sums[t][k][part]);
      return "";
    endfunction

    function logic [31:0] buffer_word(cor_integration rec, int word);
      int t = word / 64;
      int k = (word % 64) / 2;
      int part = word % 2;
      compute(rec);
      if (k >= lags) return 0;
      return rec.sums[t][k][part];
    endfunction

    function logic [31:0] count_word(cor_integration rec, int word);
      compute(rec);
      return rec.counts[word];
    endfunction

    // Expected read data at core index 'at'; bits outside 'care' are free
    function void read_expect(int at, logic [12:0] addr, output logic [31:0] data, output logic [31:0] care);
      int a = {addr[12:2], 2'b00};
      int value;
      bit c;
      data = 0;
      care = '1;
      if (a >= 'h1000) begin
        cor_integration rec = owner_at(0, at, c);
        if (rec == null) care = 0;
        else if (!c) care = 0;
        else data = buffer_word(rec, (a - 'h1000) / 4);
      end else if (a >= 'h100 && a <= 'h1FC) begin
        cor_integration rec = owner_at(1, at, c);
        if (rec == null) care = 0;
        else if (!c) care = 0;
        else data = count_word(rec, (a - 'h100) / 4);
      end else if (a >= 'h020 && a <= 'h03C) begin
        data = thresh[(a - 'h020) / 4];
      end else begin
        case (a)
          'h000: data = 32'h434F0000 + lags;
          'h004: data = {overrun_irq_en, irq_en, align, enable};
          'h008: data = dumps_reg;
          'h00C: begin
            expect_field(F_READY, at, value, c);
            data[0] = value[0];
            care[0] = c;
            expect_field(F_OVERRUN, at, value, c);
            data[1] = value[0];
            care[1] = c;
            expect_field(F_ABANDONED, at, value, c);
            data[2] = value[0];
            care[2] = c;
            expect_field(F_BUSY, at, value, c);
            data[3] = value[0];
            care[3] = c;
          end
          'h014: begin
            expect_field(F_SEQ, at, value, c);
            data = value;
            care = c ? '1 : '0;
          end
          'h018: expect_dropped(at, data, care);
          default: data = 0;
        endcase
      end
    endfunction

    // DROPPED near a drop reads the old or the new count, so only the bits
    // that the two share are compared there
    function void expect_dropped(int at, output logic [31:0] data, output logic [31:0] care);
      int older = 0;
      data = 0;
      care = '1;
      foreach (changes[F_DROPPED][i]) begin
        cor_change entry = changes[F_DROPPED][i];
        if (at > entry.to) begin
          data = entry.value;
        end else if (at >= entry.from) begin
          older = data;
          data = entry.value;
          care[15:0] = ~(older[15:0] ^ data[15:0]);
        end
      end
    endfunction

    // One source of irq, a status bit and its enable; care is low where
    // either may be mid-change
    function void irq_term(field_e status, field_e mask, int at, output bit value, output bit care);
      int status_value, mask_value;
      bit status_care, mask_care;
      expect_field(status, at, status_value, status_care);
      expect_field(mask, at, mask_value, mask_care);
      if ((status_care && status_value == 0) || (mask_care && mask_value == 0)) begin
        value = 0;
        care = 1;
      end else begin
        value = 1;
        care = status_care && mask_care;
      end
    endfunction

    function void irq_expect(int at, output bit value, output bit care);
      bit ready_value, ready_care, overrun_value, overrun_care;
      irq_term(F_READY, F_IRQ_EN, at, ready_value, ready_care);
      irq_term(F_OVERRUN, F_OVERRUN_IRQ_EN, at, overrun_value, overrun_care);
      if ((ready_care && ready_value) || (overrun_care && overrun_value)) begin
        value = 1;
        care = 1;
      end else begin
        value = 0;
        care = ready_care && overrun_care;
      end
    endfunction

    // irq high shows READY only where the overrun source is known to be off
    function bit irq_shows_ready(int at);
      bit value, care;
      irq_term(F_OVERRUN, F_OVERRUN_IRQ_EN, at, value, care);
      return care && !value;
    endfunction

    // Next boundary that the current state can reach, for the bench's timing
    function int next_boundary();
      if (strobe_pending && strobe_boundary <= next_grid) return strobe_boundary;
      return next_grid;
    endfunction

    // True when a control write landing in [at, at + span] is clear of every boundary
    function bit quiet(int at, int span);
      if (at - last_boundary <= GUARD) return 0;
      if (next_boundary() - (at + span) <= GUARD) return 0;
      return 1;
    endfunction

    // N and start of the running integration, 0 and -1 when idle
    function int running_dumps();
      if (current == null) return 0;
      return current.dumps;
    endfunction

    function int running_start();
      if (current == null) return -1;
      return current.start;
    endfunction

    function cor_integration kept_with_seq(int number);
      foreach (integrations[i])
        if (integrations[i].fate == KEPT && integrations[i].seq == number) return integrations[i];
      return null;
    endfunction

    function int count_fate(fate_e fate);
      int n = 0;
      foreach (integrations[i]) if (integrations[i].fate == fate) n++;
      return n;
    endfunction
  endclass

endpackage
