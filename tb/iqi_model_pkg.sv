package iqi_model_pkg;

  localparam int PAIR_WINDOW = 65536;
  localparam int STOP_MARGIN = 32;

  localparam longint CORDIC_ANGLE [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                           163, 81, 41, 20, 10, 5, 3, 1};

  typedef enum int {
    REGION_UNUSED,
    REGION_ID,
    REGION_CONTROL,
    REGION_STATUS,
    REGION_MATRIX_I,
    REGION_MATRIX_Q,
    REGION_OFFSET,
    REGION_FREQUENCY,
    REGION_NOISE_SHIFT,
    REGION_NOISE_SEED,
    REGION_STAGE,
    REGION_TABLE,
    REGION_COEFFICIENT,
    REGION_HISTORY
  } region_e;

  // pure arithmetic

  function automatic longint signed16(bit [15:0] word);
    return longint'(shortint'(word));
  endfunction

  function automatic shortint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return shortint'(value);
  endfunction

  function automatic void cordic(input bit [31:0] phi, output shortint cosine, output shortint sine);
    bit [15:0] p;
    longint    x, y, z;
    longint    x_shifted, y_shifted;
    longint    u, v;

    p = phi[31:16];
    x = 79591;
    y = 0;
    z = 4 * longint'(p[13:0]);

    for (int i = 0; i < 16; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (z >= 0) begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - CORDIC_ANGLE[i];
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + CORDIC_ANGLE[i];
      end
    end

    case (p[15:14])
      2'd0: begin u = x;  v = y;  end
      2'd1: begin u = -y; v = x;  end
      2'd2: begin u = -x; v = -y; end
      default: begin u = y; v = -x; end
    endcase

    cosine = saturate16((u + 2) >>> 2);
    sine   = saturate16((v + 2) >>> 2);
  endfunction

  function automatic shortint matrix_offset(bit [15:0] gain_a, bit [15:0] gain_b,
                                            bit [15:0] a, bit [15:0] b, bit [15:0] offset);
    longint sum;
    sum = signed16(gain_a) * signed16(a) + signed16(gain_b) * signed16(b) + 8192;
    return saturate16((sum >>> 14) + signed16(offset));
  endfunction

  function automatic void rotate(input shortint in_phase, input shortint quadrature,
                                 input shortint cosine, input shortint sine,
                                 output shortint rotated_in_phase, output shortint rotated_quadrature);
    longint i_sum, q_sum;
    i_sum = longint'(in_phase) * longint'(cosine) - longint'(quadrature) * longint'(sine) + 16384;
    q_sum = longint'(in_phase) * longint'(sine) + longint'(quadrature) * longint'(cosine) + 16384;
    rotated_in_phase   = saturate16(i_sum >>> 15);
    rotated_quadrature = saturate16(q_sum >>> 15);
  endfunction

  function automatic bit [31:0] uniform_draw(bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic shortint gaussian(bit [31:0] draw, bit [31:0] entry);
    longint fraction;
    fraction = longint'(draw[21:6]);
    return saturate16(signed16(entry[15:0]) + ((signed16(entry[31:16]) * fraction) >>> 16));
  endfunction

  class iqi_model;

    int stages;

    // registers
    bit [1:0]  control;
    bit [31:0] matrix_i;
    bit [31:0] matrix_q;
    bit [31:0] offset;
    bit [31:0] frequency;
    bit [3:0]  noise_shift;
    bit [31:0] noise_seed;
    bit [5:0]  stage_setting [4];

    // memories
    bit [31:0] table_word [1024];
    bit        table_known [1024];
    bit [31:0] coefficient [4][256];
    bit        coefficient_known [4][256];
    bit [15:0] history [4][256];
    bit        history_settled;

    // link and phase
    bit          link_running;
    bit          exact;
    int unsigned pair_count;
    int unsigned phase_cursor;
    bit [31:0]   accumulator;
    bit [31:0]   phase0 [PAIR_WINDOW];
    bit [31:0]   phase1 [PAIR_WINDOW];

    // noise path
    bit          noise_running;
    int unsigned noise_cursor;
    int          noise0 [PAIR_WINDOW];
    int          noise1 [PAIR_WINDOW];
    bit [31:0]   uniform_state;
    int unsigned frames_started;
    int unsigned frames_ended;
    int          pointer [4];
    longint      iir_state [4];
    longint      stage_sum [4];
    longint      previous_sum [4];
    longint      previous_difference [4];
    longint      first_integrator [4];
    longint      second_integrator [4];
    longint      stage_output [4];
    longint      impulse;

    function new(int noise_stages = 3);
      if (noise_stages < 2 || noise_stages > 4)
        $fatal(1, "iqi_model: noise_stages is %0d, the block is built with 2 to 4", noise_stages);
      stages = noise_stages;
      core_reset();
    endfunction

    function void core_reset();
      control     = 0;
      matrix_i    = 32'h0000_4000;
      matrix_q    = 32'h4000_0000;
      offset      = 0;
      frequency   = 0;
      noise_shift = 0;
      noise_seed  = 1;
      foreach (stage_setting[k])
        stage_setting[k] = (k == 0) ? 6'h00 : 6'h30;

      foreach (table_word[i]) begin
        table_word[i]  = 0;
        table_known[i] = 0;
      end
      foreach (coefficient[k, i]) begin
        coefficient[k][i]       = 0;
        coefficient_known[k][i] = 0;
      end
      clear_history();

      link_running  = 0;
      noise_running = 0;
      exact         = 1;
      pair_count    = 0;
      phase_cursor  = 0;
      accumulator   = 0;
      noise_cursor  = 0;
      clear_noise_state();
    endfunction

    // register port

    function void decode(input int unsigned address, output region_e region,
                         output int stage, output int index);
      // the port carries 12 address bits, so higher bits are dropped
      int word;
      word   = int'(address[11:0]);
      region = REGION_UNUSED;
      stage  = 0;
      index  = 0;

      if (word >= 'h800) begin
        stage = (word - 'h800) >> 9;
        index = word & 'hFF;
        if (stage < stages)
          region = word[8] ? REGION_HISTORY : REGION_COEFFICIENT;
      end else if (word >= 'h400) begin
        region = REGION_TABLE;
        index  = word - 'h400;
      end else if (word >= 'h010 && word < 'h010 + stages) begin
        region = REGION_STAGE;
        stage  = word - 'h010;
      end else begin
        case (word)
          'h000:   region = REGION_ID;
          'h001:   region = REGION_CONTROL;
          'h002:   region = REGION_STATUS;
          'h004:   region = REGION_MATRIX_I;
          'h005:   region = REGION_MATRIX_Q;
          'h006:   region = REGION_OFFSET;
          'h008:   region = REGION_FREQUENCY;
          'h009:   region = REGION_NOISE_SHIFT;
          'h00A:   region = REGION_NOISE_SEED;
          default: region = REGION_UNUSED;
        endcase
      end
    endfunction

    function void write_register(int unsigned address, bit [31:0] data);
      region_e region;
      int      stage, index;
      decode(address, region, stage, index);

      // a write that changes the phase during a run lands on a pair the model
      // cannot know, so the run is marked inexact
      case (region)
        REGION_CONTROL: begin
          if (control[0] && !data[0] && noise_running) begin
            stop_noise();
            exact = 0;
          end
          control = data[1:0];
        end
        REGION_MATRIX_I: matrix_i = data;
        REGION_MATRIX_Q: matrix_q = data;
        REGION_OFFSET:   offset = data;
        REGION_FREQUENCY: begin
          if (link_running && data != frequency) begin
            exact = 0;
            rewind_phases();
          end
          frequency = data;
        end
        REGION_NOISE_SHIFT: begin
          if (link_running && data[3:0] != noise_shift) begin
            if (noise_running)
              exact = 0;
            rewind_phases();
          end
          noise_shift = data[3:0];
        end
        REGION_NOISE_SEED: noise_seed = data;
        REGION_STAGE: begin
          if (!control[0])
            stage_setting[stage] = (stage == 0) ? {2'b00, data[3:0]} : data[5:0];
        end
        REGION_TABLE: begin
          if (noise_running && (!table_known[index] || table_word[index] != data))
            exact = 0;
          table_word[index]  = data;
          table_known[index] = 1;
        end
        REGION_COEFFICIENT: begin
          if (noise_running && (!coefficient_known[stage][index] || coefficient[stage][index] != data))
            exact = 0;
          coefficient[stage][index]       = data;
          coefficient_known[stage][index] = 1;
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] known_mask(int unsigned address);
      region_e region;
      int      stage, index;
      decode(address, region, stage, index);

      case (region)
        REGION_STATUS:      return 32'hFFC0_000E;
        REGION_TABLE:       return table_known[index] ? 32'hFFFF_FFFF : 32'h0;
        REGION_COEFFICIENT: return coefficient_known[stage][index] ? 32'hFFFF_FFFF : 32'h0;
        REGION_HISTORY:     return (history_settled && !noise_running) ? 32'hFFFF_FFFF : 32'hFFFF_0000;
        default:            return 32'hFFFF_FFFF;
      endcase
    endfunction

    function bit read_is_known(int unsigned address);
      return known_mask(address) == 32'hFFFF_FFFF;
    endfunction

    // unknown bits read as 0 here, known_mask tells which bits to compare
    function bit [31:0] expected_read(int unsigned address);
      region_e   region;
      int        stage, index;
      bit [31:0] value;
      decode(address, region, stage, index);

      case (region)
        REGION_ID:          value = 32'h4951_0100 | stages;
        REGION_CONTROL:     value = {30'b0, control};
        REGION_MATRIX_I:    value = matrix_i;
        REGION_MATRIX_Q:    value = matrix_q;
        REGION_OFFSET:      value = offset;
        REGION_FREQUENCY:   value = frequency;
        REGION_NOISE_SHIFT: value = {28'b0, noise_shift};
        REGION_NOISE_SEED:  value = noise_seed;
        REGION_STAGE:       value = {26'b0, stage_setting[stage]};
        REGION_TABLE:       value = table_word[index];
        REGION_COEFFICIENT: value = coefficient[stage][index];
        REGION_HISTORY:     value = {16'b0, history[stage][index]};
        default:            value = 0;
      endcase
      return value & known_mask(address);
    endfunction

    // link events

    function void release_start();
      if (noise_running)
        stop_noise();

      link_running = 1;
      exact        = 1;
      pair_count   = 0;
      phase_cursor = 0;
      accumulator  = 0;
      noise_cursor = 0;
      clear_noise_state();

      noise_running = control[0];
      if (noise_running)
        clear_history();
    endfunction

    function void link_stop();
      if (noise_running)
        stop_noise();
      link_running = 0;
    endfunction

    function bit phases_are_exact();
      return exact;
    endfunction

    function int unsigned next_pair_index();
      return pair_count;
    endfunction

    // sample path

    function bit [63:0] next_pair(bit [15:0] lane0, bit [15:0] lane1, bit [15:0] lane2, bit [15:0] lane3);
      bit [15:0] flip;
      shortint   i0, q0, i1, q1;
      shortint   cosine0, sine0, cosine1, sine1;
      shortint   out_i0, out_q0, out_i1, out_q1;
      bit [31:0] phi0, phi1;
      int        slot;

      flip = control[1] ? 16'h8000 : 16'h0000;
      lane0 ^= flip;
      lane1 ^= flip;
      lane2 ^= flip;
      lane3 ^= flip;

      i0 = matrix_offset(matrix_i[15:0], matrix_i[31:16], lane0, lane1, offset[15:0]);
      q0 = matrix_offset(matrix_q[15:0], matrix_q[31:16], lane0, lane1, offset[31:16]);
      i1 = matrix_offset(matrix_i[15:0], matrix_i[31:16], lane2, lane3, offset[15:0]);
      q1 = matrix_offset(matrix_q[15:0], matrix_q[31:16], lane2, lane3, offset[31:16]);

      // pairs 0 to 15 go through the cordic at phase 0, which is not an exact identity
      phi0 = 0;
      phi1 = 0;
      generate_phases_to(pair_count);
      if (pair_count >= 16) begin
        slot = (pair_count - 16) % PAIR_WINDOW;
        phi0 = phase0[slot];
        phi1 = phase1[slot];
      end

      cordic(phi0, cosine0, sine0);
      cordic(phi1, cosine1, sine1);
      rotate(i0, q0, cosine0, sine0, out_i0, out_q0);
      rotate(i1, q1, cosine1, sine1, out_i1, out_q1);

      pair_count++;
      return {out_q1, out_i1, out_q0, out_i0};
    endfunction

    function void noise_increments(int unsigned pair_index, output int n0, output int n1);
      n0 = 0;
      n1 = 0;
      generate_noise_to(pair_index);
      if (longint'(pair_index) + longint'(PAIR_WINDOW) <= longint'(noise_cursor)) begin
        $error("iqi_model: increments of pair %0d are no longer kept", pair_index);
        return;
      end
      if (pair_index < noise_cursor) begin
        n0 = noise0[pair_index % PAIR_WINDOW];
        n1 = noise1[pair_index % PAIR_WINDOW];
      end
    endfunction

    function void phases(int unsigned pair_index, output bit [31:0] phi0, output bit [31:0] phi1);
      phi0 = 0;
      phi1 = 0;
      generate_phases_to(pair_index);
      if (longint'(pair_index) + longint'(PAIR_WINDOW) <= longint'(phase_cursor)) begin
        $error("iqi_model: phases of pair %0d are no longer kept", pair_index);
        return;
      end
      if (pair_index < phase_cursor) begin
        phi0 = phase0[pair_index % PAIR_WINDOW];
        phi1 = phase1[pair_index % PAIR_WINDOW];
      end
    endfunction

    // phase accumulator

    function bit within_reach(int unsigned pair_index);
      if (longint'(pair_index) + 16 >= longint'(pair_count) + longint'(PAIR_WINDOW)) begin
        $error("iqi_model: pair %0d is too far ahead of pair %0d", pair_index, pair_count);
        return 0;
      end
      return 1;
    endfunction

    function void generate_phases_to(int unsigned pair_index);
      bit [31:0] noise_word0, noise_word1;
      int        slot;

      if (!within_reach(pair_index))
        return;
      generate_noise_to(pair_index);

      while (phase_cursor <= pair_index) begin
        slot        = phase_cursor % PAIR_WINDOW;
        noise_word0 = noise0[slot];
        noise_word1 = noise1[slot];
        phase0[slot] = accumulator + frequency + (noise_word0 << noise_shift);
        phase1[slot] = phase0[slot] + frequency + (noise_word1 << noise_shift);
        accumulator  = phase1[slot];
        phase_cursor++;
      end
    endfunction

    // phases already computed ahead of the sample path are redone with the new settings
    function void rewind_phases();
      if (phase_cursor > pair_count) begin
        phase_cursor = pair_count;
        accumulator  = (pair_count == 0) ? 32'h0 : phase1[(pair_count - 1) % PAIR_WINDOW];
      end
    endfunction

    // noise path

    function void clear_history();
      foreach (history[k, i])
        history[k][i] = 0;
      history_settled = 1;
    endfunction

    function void clear_noise_state();
      uniform_state  = (noise_seed == 0) ? 32'd1 : noise_seed;
      frames_started = 0;
      frames_ended   = 0;
      impulse        = 0;
      for (int k = 0; k < 4; k++) begin
        pointer[k]             = 0;
        iir_state[k]           = 0;
        stage_sum[k]           = 0;
        previous_sum[k]        = 0;
        previous_difference[k] = 0;
        first_integrator[k]    = 0;
        second_integrator[k]   = 0;
        stage_output[k]        = 0;
      end
    endfunction

    // the hardware stops within a few cycles of the model's pair count, so a
    // stop close to a frame start leaves open whether that frame wrote its
    // history words, and the history is reported unknown until it is cleared
    function void stop_noise();
      int unsigned started;
      int unsigned position;

      if (pair_count > 0)
        generate_noise_to(pair_count - 1);
      started  = (pair_count > 256) ? (pair_count - 256 + 511) / 512 : 0;
      position = (pair_count + 512 - 256) % 512;
      history_settled = pair_count >= 256 + STOP_MARGIN && frames_started == started &&
                        position >= STOP_MARGIN && position <= 512 - STOP_MARGIN;

      noise_running = 0;
      clear_noise_state();
      if (noise_cursor > pair_count)
        noise_cursor = pair_count;
      rewind_phases();
    endfunction

    function int unsigned period(int stage);
      int unsigned result;
      result = 1;
      for (int k = 1; k <= stage; k++)
        result = result * (2 << stage_setting[k][5:4]);
      return result;
    endfunction

    function bit is_due(int stage, int unsigned frame);
      return frame % period(stage) == 0;
    endfunction

    function void generate_noise_to(int unsigned pair_index);
      int n0, n1;

      if (!within_reach(pair_index))
        return;

      while (noise_cursor <= pair_index) begin
        n0 = 0;
        n1 = 0;
        if (noise_running) begin
          if (noise_cursor >= 768 && (noise_cursor - 768) % 512 == 0)
            end_frame();
          if (noise_cursor >= 256 && (noise_cursor - 256) % 512 == 0)
            start_frame();
          if (noise_cursor >= 768) begin
            n0 = stage0_step((noise_cursor - 768) % 512 == 0);
            n1 = stage0_step(0);
          end
        end
        noise0[noise_cursor % PAIR_WINDOW] = n0;
        noise1[noise_cursor % PAIR_WINDOW] = n1;
        noise_cursor++;
      end
    endfunction

    // draws and history writes
    function void start_frame();
      bit [9:0] index;

      for (int k = 0; k < stages; k++) begin
        if (is_due(k, frames_started)) begin
          uniform_state = uniform_draw(uniform_state);
          index = uniform_state[31:22];
          if (!table_known[index])
            exact = 0;
          history[k][pointer[k]] = gaussian(uniform_state, table_word[index]);
        end
      end
      frames_started++;
    endfunction

    // fir, iir corner, sum and interpolators
    function void end_frame();
      longint  sum;
      shortint filtered;
      longint  slower;
      longint  step;

      for (int k = 0; k < stages; k++) begin
        if (is_due(k, frames_ended)) begin
          sum = 0;
          for (int tap = 0; tap < 256; tap++) begin
            if (!coefficient_known[k][tap])
              exact = 0;
            sum += signed16(coefficient[k][tap][15:0]) * signed16(history[k][(pointer[k] - tap) & 255]);
          end
          filtered   = saturate16((sum + 16384) >>> 15);
          pointer[k] = (pointer[k] + 1) % 256;

          iir_state[k] += ((longint'(filtered) * 256) - iir_state[k]) >>> stage_setting[k][3:0];

          slower       = (k + 1 < stages) ? stage_output[k + 1] : 0;
          stage_sum[k] = longint'(saturate16((iir_state[k] >>> 8) + slower));
        end
      end

      for (int k = stages - 1; k >= 1; k--) begin
        if (is_due(k - 1, frames_ended)) begin
          step = is_due(k, frames_ended) ? difference(k) : 0;
          first_integrator[k]  += step;
          second_integrator[k] += first_integrator[k];
          stage_output[k] = second_integrator[k] >>> (stage_setting[k][5:4] + 1);
        end
      end

      impulse = difference(0);
      frames_ended++;
    endfunction

    function longint difference(int stage);
      longint first, second;
      first  = stage_sum[stage] - previous_sum[stage];
      second = first - previous_difference[stage];
      previous_sum[stage]        = stage_sum[stage];
      previous_difference[stage] = first;
      return second;
    endfunction

    function int stage0_step(bit first);
      if (first)
        first_integrator[0] += impulse;
      second_integrator[0] += first_integrator[0];
      return int'(second_integrator[0] >>> 10);
    endfunction

  endclass

endpackage
