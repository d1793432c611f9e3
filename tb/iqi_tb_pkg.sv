package iqi_tb_pkg;

  import iqi_model_pkg::*;

  // register map
  localparam bit [11:0] ADDRESS_ID          = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL     = 12'h001;
  localparam bit [11:0] ADDRESS_STATUS      = 12'h002;
  localparam bit [11:0] ADDRESS_MATRIX_I    = 12'h004;
  localparam bit [11:0] ADDRESS_MATRIX_Q    = 12'h005;
  localparam bit [11:0] ADDRESS_OFFSET      = 12'h006;
  localparam bit [11:0] ADDRESS_FREQUENCY   = 12'h008;
  localparam bit [11:0] ADDRESS_NOISE_SHIFT = 12'h009;
  localparam bit [11:0] ADDRESS_NOISE_SEED  = 12'h00A;
  localparam bit [11:0] ADDRESS_STAGE       = 12'h010;
  localparam bit [11:0] ADDRESS_TABLE       = 12'h400;

  localparam int STAGES = 3;

  function automatic bit [11:0] stage_address(int stage);
    return ADDRESS_STAGE + 12'(stage);
  endfunction

  function automatic bit [11:0] table_address(int entry);
    return ADDRESS_TABLE + 12'(entry);
  endfunction

  function automatic bit [11:0] coefficient_address(int stage, int tap);
    return 12'h800 + 12'(stage * 12'h200) + 12'(tap);
  endfunction

  function automatic bit [11:0] history_address(int stage, int word);
    return 12'h900 + 12'(stage * 12'h200) + 12'(word);
  endfunction

  // sample path registers
  function automatic bit reaches_samples(bit [11:0] address);
    return address inside {ADDRESS_CONTROL, ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q, ADDRESS_OFFSET,
                           ADDRESS_FREQUENCY, ADDRESS_NOISE_SHIFT};
  endfunction

  // STATUS fields
  function automatic bit status_refused(bit [31:0] status);
    return status[0];
  endfunction

  function automatic bit [3:0] status_lost(bit [31:0] status);
    return status[7:4];
  endfunction

  function automatic bit [3:0] status_overflow(bit [31:0] status);
    return status[11:8];
  endfunction

  function automatic bit [3:0] status_underflow(bit [31:0] status);
    return status[15:12];
  endfunction

  function automatic bit [3:0] status_aligned(bit [31:0] status);
    return status[19:16];
  endfunction

  function automatic bit [1:0] status_link_state(bit [31:0] status);
    return status[21:20];
  endfunction

  localparam bit [31:0] STATUS_EVENTS = 32'h0000_FFF1;

  localparam bit [1:0] LINK_STOP    = 2'd0;
  localparam bit [1:0] LINK_ARM     = 2'd1;
  localparam bit [1:0] LINK_ARMED   = 2'd2;
  localparam bit [1:0] LINK_RUNNING = 2'd3;

  // lane words
  localparam bit [15:0] WORD_IDLE    = 16'h1C1C;
  localparam bit [15:0] WORD_MARKER  = 16'hBCBC;
  localparam bit [15:0] WORD_RESTART = 16'h3C3C;

  // strobe outcomes
  typedef enum int {
    STROBE_NONE,
    STROBE_ACCEPT,
    STROBE_REFUSE,
    STROBE_EITHER
  } strobe_expect_e;

  // failures

  int    failures = 0;
  bit    keep_going = 0;
  bit    verbose = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    $display("[%0t] mismatch: %s", $time, reason);
    if (!keep_going) begin
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // data stream

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // one lane word as {ctrl, data}. With specials set, about one word in 64 carries a
  // control flag (or is IDLE), which an aligned lane stores like data.
  function automatic bit [17:0] stream_word(bit [31:0] seed, int lane, longint index, bit specials);
    bit [31:0] hash;
    bit [1:0]  ctrl;
    bit [15:0] data;
    hash = mix(seed ^ mix(32'(index) * 4 + 32'(lane) + 1));
    data = hash[15:0];
    ctrl = 2'b00;
    if (specials && hash[31:26] == 0) begin
      ctrl = hash[17:16];
      if (ctrl == 2'b00)
        ctrl = 2'b01;
      if (ctrl == 2'b11)
        data = WORD_IDLE;
    end
    return {ctrl, data};
  endfunction

  function automatic bit [63:0] stream_pair(bit [31:0] seed, longint index, bit specials);
    bit [17:0] word [4];
    for (int lane = 0; lane < 4; lane++)
      word[lane] = stream_word(seed, lane, index, specials);
    return {word[3][15:0], word[2][15:0], word[1][15:0], word[0][15:0]};
  endfunction

  // register transfer

  class transfer;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int        limit;
    bit        done;
    bit        acknowledged;
    bit        abandoned;
    longint    present_edge;
    longint    ack_edge;
    longint    ack_time;
    int        latency;

    function new(bit write, bit [11:0] address, bit [31:0] wdata, int limit = 32);
      this.write        = write;
      this.address      = address;
      this.wdata        = wdata;
      this.limit        = limit;
      this.rdata        = 0;
      this.done         = 0;
      this.acknowledged = 0;
      this.abandoned    = 0;
      this.present_edge = -1;
      this.ack_edge     = -1;
      this.ack_time     = -1;
      this.latency      = 0;
    endfunction
  endclass

  // scoreboard

  typedef enum int {
    EVENT_RESET,
    EVENT_WRITE,
    EVENT_RELEASE,
    EVENT_STOP,
    EVENT_PAIR
  } model_event_kind_e;

  typedef struct {
    model_event_kind_e kind;
    bit [11:0]         address;
    bit [31:0]         data;
    bit [63:0]         words;
  } model_event_t;

  // one reading of the model. A register write that lands while samples flow may take
  // effect at any pair near it, so each possible pair gets its own candidate.
  class candidate;
    iqi_model     model;
    model_event_t events[$];
    bit           timing_inexact;

    function new();
      model          = new(STAGES);
      timing_inexact = 0;
    endfunction

    function bit [63:0] apply(model_event_t item);
      bit [63:0]    result;
      model_event_t kept[$];
      result = 0;
      case (item.kind)
        EVENT_RESET: begin
          model.core_reset();
          events.delete();
          timing_inexact = 0;
        end
        EVENT_WRITE:   model.write_register(item.address, item.data);
        EVENT_RELEASE: begin
          model.release_start();
          timing_inexact = 0;
          // pairs before a release reach no later state, so they leave the log.
          foreach (events[i])
            if (events[i].kind != EVENT_PAIR)
              kept.push_back(events[i]);
          events = kept;
        end
        EVENT_STOP: model.link_stop();
        EVENT_PAIR: result = model.next_pair(item.words[15:0], item.words[31:16], item.words[47:32], item.words[63:48]);
        default: ;
      endcase
      events.push_back(item);
      return result;
    endfunction

    // the model marks its phases inexact for a write during a run. This candidate fixes
    // the pair, so its phases stay exact.
    function void apply_at_boundary(model_event_t item);
      bit was_exact;
      was_exact = model.phases_are_exact();
      void'(apply(item));
      if (was_exact && !model.phases_are_exact())
        timing_inexact = 1;
    endfunction

    function bit trusted();
      return model.phases_are_exact() || timing_inexact;
    endfunction

    function candidate copy();
      candidate twin;
      twin = new();
      foreach (events[i])
        void'(twin.apply(events[i]));
      twin.timing_inexact = timing_inexact;
      return twin;
    endfunction
  endclass

  class scoreboard;
    candidate     live[$];
    candidate     waiting[$];
    bit           pending;
    model_event_t pending_event;
    int           pending_token;
    int           orphan_token;
    int           last_token;
    int           window_low;
    int           window_high;
    bit           window_closed;
    int           pair_index;
    int           untrusted_pairs;
    int           candidate_limit;

    function new();
      candidate first;
      first = new();
      live.push_back(first);
      pending         = 0;
      pending_token   = -1;
      orphan_token    = -1;
      last_token      = 0;
      pair_index      = 0;
      untrusted_pairs = 0;
      candidate_limit = 400;
    endfunction

    function void broadcast(model_event_t item);
      foreach (live[i])
        void'(live[i].apply(item));
      foreach (waiting[i])
        void'(waiting[i].apply(item));
    endfunction

    function model_event_t make_event(model_event_kind_e kind, bit [11:0] address = 0, bit [31:0] data = 0,
                                      bit [63:0] words = 0);
      model_event_t item;
      item.kind    = kind;
      item.address = address;
      item.data    = data;
      item.words   = words;
      return item;
    endfunction

    function void reset();
      candidate first;
      if (pending)
        orphan_token = pending_token;
      pending = 0;
      waiting.delete();
      first = live[0];
      live.delete();
      live.push_back(first);
      void'(first.apply(make_event(EVENT_RESET)));
      pair_index = 0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      broadcast(make_event(EVENT_WRITE, address, data));
    endfunction

    // write at an unknown pair
    function int open_write(bit [11:0] address, bit [31:0] data, int low);
      if (pending)
        fail("bench: a second register write reaches the sample path before the first is placed");
      last_token++;
      pending       = 1;
      pending_token = last_token;
      pending_event = make_event(EVENT_WRITE, address, data);
      window_low    = (low > pair_index) ? low : pair_index;
      window_closed = 0;
      foreach (live[i])
        waiting.push_back(live[i]);
      live.delete();
      return pending_token;
    endfunction

    function void close_write(int token, int high);
      if (pending && token == pending_token) begin
        window_high   = (high > window_low) ? high : window_low;
        window_closed = 1;
      end else if (token == orphan_token) begin
        // the transfer waited through a core reset and was carried out after it.
        write(pending_event.address, pending_event.data);
        orphan_token = -1;
      end
    endfunction

    function void settle_pending();
      foreach (waiting[i]) begin
        waiting[i].apply_at_boundary(pending_event);
        live.push_back(waiting[i]);
      end
      waiting.delete();
      pending = 0;
    endfunction

    function void release_start();
      candidate kept[$];
      bit       same;
      if (pending)
        fail("bench: a release while a register write is still being placed");
      broadcast(make_event(EVENT_RELEASE));
      // equal candidates
      foreach (live[i]) begin
        same = 0;
        foreach (kept[k])
          if (same_registers(kept[k], live[i]))
            same = 1;
        if (!same)
          kept.push_back(live[i]);
      end
      live       = kept;
      pair_index = 0;
    endfunction

    function bit same_registers(candidate a, candidate b);
      bit [11:0] address [] = '{ADDRESS_CONTROL, ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q, ADDRESS_OFFSET,
                                 ADDRESS_FREQUENCY, ADDRESS_NOISE_SHIFT, ADDRESS_NOISE_SEED,
                                 12'h010, 12'h011, 12'h012, 12'h013};
      foreach (address[i])
        if (a.model.expected_read(address[i]) != b.model.expected_read(address[i]))
          return 0;
      return 1;
    endfunction

    function void stop();
      if (pending)
        settle_pending();
      broadcast(make_event(EVENT_STOP));
    endfunction

    // returns 1 when some candidate gives the observed pair, or when compare is 0.
    function bit check_pair(bit [63:0] words, bit [63:0] observed, bit compare, output bit [63:0] expected);
      candidate     live_matching[$];
      candidate     waiting_matching[$];
      model_event_t item;
      bit [63:0]    result;
      bit           trusted;
      bit           first;

      if (pending && pair_index >= window_low) begin
        if (window_closed && pair_index > window_high) begin
          waiting.delete();
          pending = 0;
        end else begin
          foreach (waiting[i]) begin
            candidate twin;
            twin = waiting[i].copy();
            twin.apply_at_boundary(pending_event);
            live.push_back(twin);
          end
        end
      end
      if (count() > candidate_limit)
        fail("bench: too many candidate readings of a register write");

      item     = make_event(EVENT_PAIR, 0, 0, words);
      trusted  = 0;
      first    = 1;
      expected = 0;
      foreach (live[i]) begin
        result = live[i].apply(item);
        if (first)
          expected = result;
        first   = 0;
        trusted = trusted | live[i].trusted();
        if (result == observed)
          live_matching.push_back(live[i]);
      end
      foreach (waiting[i]) begin
        result = waiting[i].apply(item);
        if (first)
          expected = result;
        first   = 0;
        trusted = trusted | waiting[i].trusted();
        if (result == observed)
          waiting_matching.push_back(waiting[i]);
      end
      pair_index++;

      if (!compare)
        return 1;
      if (!trusted) begin
        untrusted_pairs++;
        return 1;
      end
      if (live_matching.size() + waiting_matching.size() == 0)
        return 0;
      live    = live_matching;
      waiting = waiting_matching;
      return 1;
    endfunction

    function bit [31:0] expected_read(bit [11:0] address);
      return live.size() > 0 ? live[0].model.expected_read(address) : waiting[0].model.expected_read(address);
    endfunction

    function bit read_is_known(bit [11:0] address);
      return known_mask(address) == 32'hFFFF_FFFF;
    endfunction

    function bit [31:0] known_mask(bit [11:0] address);
      return live.size() > 0 ? live[0].model.known_mask(address) : waiting[0].model.known_mask(address);
    endfunction

    function int count();
      return live.size() + waiting.size();
    endfunction
  endclass

  // noise tables

  // inverse normal distribution, relative error below 1.2e-9
  function automatic real inverse_normal(real p);
    real a [6] = '{-3.969683028665376e+01, 2.209460984245205e+02, -2.759285104469687e+02,
                   1.383577518672690e+02, -3.066479806614716e+01, 2.506628277459239e+00};
    real b [5] = '{-5.447609879822406e+01, 1.615858368580409e+02, -1.556989798598866e+02,
                   6.680131188771972e+01, -1.328068155288572e+01};
    real c [6] = '{-7.784894002430293e-03, -3.223964580411365e-01, -2.400758277161838e+00,
                   -2.549732539343734e+00, 4.374664141464968e+00, 2.938163982698783e+00};
    real d [4] = '{7.784695709041462e-03, 3.224671290700398e-01, 2.445134137142996e+00,
                   3.754408661907416e+00};
    real q, r;
    if (p < 0.02425) begin
      q = $sqrt(-2.0 * $ln(p));
      return (((((c[0] * q + c[1]) * q + c[2]) * q + c[3]) * q + c[4]) * q + c[5]) /
             ((((d[0] * q + d[1]) * q + d[2]) * q + d[3]) * q + 1.0);
    end
    if (p > 1.0 - 0.02425) begin
      q = $sqrt(-2.0 * $ln(1.0 - p));
      return -(((((c[0] * q + c[1]) * q + c[2]) * q + c[3]) * q + c[4]) * q + c[5]) /
              ((((d[0] * q + d[1]) * q + d[2]) * q + d[3]) * q + 1.0);
    end
    q = p - 0.5;
    r = q * q;
    return (((((a[0] * r + a[1]) * r + a[2]) * r + a[3]) * r + a[4]) * r + a[5]) * q /
           (((((b[0] * r + b[1]) * r + b[2]) * r + b[3]) * r + b[4]) * r + 1.0);
  endfunction

  // segment i covers the probabilities i/1024 to (i+1)/1024. The two outer segments
  // end at 2^-13 from 0 and 1 instead of at infinity.
  function automatic bit [31:0] gaussian_entry(int entry, real sigma);
    real       low, high;
    int        base, slope;
    low   = entry / 1024.0;
    high  = (entry + 1) / 1024.0;
    if (low < 1.0 / 8192.0)
      low = 1.0 / 8192.0;
    if (high > 1.0 - 1.0 / 8192.0)
      high = 1.0 - 1.0 / 8192.0;
    base  = $rtoi(sigma * inverse_normal(low) + (inverse_normal(low) < 0 ? -0.5 : 0.5));
    slope = $rtoi(sigma * inverse_normal(high) + (inverse_normal(high) < 0 ? -0.5 : 0.5)) - base;
    return {16'(slope), 16'(base)};
  endfunction

  // the sinc from its peak on, under a falling half cosine, so that a stage responds at once.
  function automatic void lowpass(real cutoff, real gain, output bit [31:0] coefficient [256]);
    real tap [256];
    real sum;
    real pi;
    pi  = 3.14159265358979;
    sum = 0;
    for (int j = 0; j < 256; j++) begin
      tap[j] = (j == 0) ? 1.0 : $sin(pi * 2.0 * cutoff * j) / (pi * 2.0 * cutoff * j);
      tap[j] = tap[j] * 0.5 * (1.0 + $cos(pi * j / 256.0));
      sum    = sum + tap[j];
    end
    for (int j = 0; j < 256; j++)
      coefficient[j] = 32'(16'($rtoi(tap[j] / sum * gain * 32768.0)));
  endfunction

  // averaged periodogram
  function automatic void spectrum(real x [$], int points, output real power [$]);
    int  segments;
    real re, im, angle, pi;
    pi       = 3.14159265358979;
    segments = x.size() / points;
    power.delete();
    for (int k = 0; k <= points / 2; k++)
      power.push_back(0.0);
    for (int s = 0; s < segments; s++)
      for (int k = 0; k <= points / 2; k++) begin
        re = 0;
        im = 0;
        for (int n = 0; n < points; n++) begin
          angle = 2.0 * pi * k * n / points;
          re    = re + x[s * points + n] * $cos(angle);
          im    = im - x[s * points + n] * $sin(angle);
        end
        power[k] = power[k] + (re * re + im * im) / segments;
      end
  endfunction

endpackage
