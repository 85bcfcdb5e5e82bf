// Register map and multi-tau reference of the pcmp testbench
`timescale 1ns/1ps
package pcmp_tb_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_NCO_STEP         = 12'h008;
  localparam logic [11:0] ADDR_HALF             = 12'h00C;
  localparam logic [11:0] ADDR_STATUS           = 12'h010;
  localparam logic [11:0] ADDR_STATE            = 12'h014;
  localparam logic [11:0] ADDR_FIFO_A_OVERFLOWS = 12'h018;
  localparam logic [11:0] ADDR_FIFO_B_OVERFLOWS = 12'h01C;
  localparam logic [11:0] ADDR_OUTPUT_DROPS     = 12'h020;
  localparam logic [11:0] ADDR_QUEUE_DROPS      = 12'h024;
  localparam logic [11:0] ADDR_N_LO             = 12'h028;
  localparam logic [11:0] ADDR_N_HI             = 12'h02C;
  localparam logic [11:0] ADDR_SWAP_N_LO        = 12'h030;
  localparam logic [11:0] ADDR_SWAP_N_HI        = 12'h034;
  localparam logic [11:0] ADDR_RESTART_N_LO     = 12'h038;
  localparam logic [11:0] ADDR_RESTART_N_HI     = 12'h03C;
  localparam logic [11:0] ADDR_COUNT_LO         = 12'h040;
  localparam logic [11:0] ADDR_COUNT_HI         = 12'h044;
  localparam logic [11:0] ADDR_SWAP_COUNT_LO    = 12'h048;
  localparam logic [11:0] ADDR_SWAP_COUNT_HI    = 12'h04C;
  localparam logic [11:0] ADDR_RESTART_COUNT_LO = 12'h050;
  localparam logic [11:0] ADDR_RESTART_COUNT_HI = 12'h054;
  localparam logic [11:0] ADDR_RESTARTS               = 12'h058;
  localparam logic [11:0] ADDR_FIRST_RESTART_N_LO     = 12'h05C;
  localparam logic [11:0] ADDR_FIRST_RESTART_N_HI     = 12'h060;
  localparam logic [11:0] ADDR_FIRST_RESTART_COUNT_LO = 12'h064;
  localparam logic [11:0] ADDR_FIRST_RESTART_COUNT_HI = 12'h068;
  localparam logic [11:0] ADDR_LAST_RESTART_N_LO      = 12'h06C;
  localparam logic [11:0] ADDR_LAST_RESTART_N_HI      = 12'h070;
  localparam logic [11:0] ADDR_LAST_RESTART_COUNT_LO  = 12'h074;
  localparam logic [11:0] ADDR_LAST_RESTART_COUNT_HI  = 12'h078;
  localparam logic [11:0] ADDR_BINS             = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5043_4D50;

  // CONTROL, HALF, STATUS and STATE bits
  localparam int CONTROL_RUN       = 0;
  localparam int CONTROL_RESTART   = 1;
  localparam int CONTROL_KEEP_FILL = 2;
  localparam int HALF_ACTIVE      = 0;
  localparam int HALF_PENDING     = 8;
  localparam int HALF_SHADOW      = 9;
  localparam int STATUS_FIFO_A    = 0;
  localparam int STATUS_FIFO_B    = 1;
  localparam int STATUS_OUTPUT    = 2;
  localparam int STATUS_QUEUE     = 3;
  localparam int STATUS_SAT_EVEN  = 4;
  localparam int STATUS_SAT_ODD   = 5;
  localparam int STATUS_RESTARTED = 6;
  localparam int STATE_RUNNING    = 0;
  localparam int STATE_BUSY       = 1;
  localparam int STATE_RESTARTING = 2;
  localparam int STATE_ADC_A_RST  = 3;
  localparam int STATE_ADC_B_RST  = 4;
  localparam int STATE_RESTARTED  = 5;
  localparam int STATE_FILL_KEPT  = 6;

  localparam real PI = 3.14159265358979323846;
  localparam real ADC_RATE_HZ = 80.0e6;
  localparam int BINS = 256;
  localparam longint unsigned BIG_TERM = 64'd1 << 46;

  // Engine events, keyed by the 64-bit count of the first sample that they precede
  typedef enum int {EVENT_RESTART, EVENT_SWAP, EVENT_LOAD} event_kind_t;

  typedef struct {
    event_kind_t     kind;
    longint unsigned count;
    logic [35:0]     value;
  } engine_event_t;

  function automatic int trailing_zeros(logic [31:0] value);
    int zeros;
    zeros = 0;
    while (zeros < 32 && value[zeros] == 1'b0)
      zeros++;
    return zeros;
  endfunction

  // Multi-tau engine arithmetic from the specification, fed with the samples that the engine took
  class engine_reference;
    logic [35:0]     n;
    longint unsigned count;
    logic [4:0]      fill [32];
    logic [31:0]     history [32][32];
    logic [63:0]     bin_sum [2][BINS];
    bit              valid [2][BINS];
    bit              active;
    bit              restart_flag [2];
    bit              saturated [2];
    longint unsigned big_terms;
    longint unsigned terms;
    logic [35:0]     swap_n;
    longint unsigned swap_count;
    logic [35:0]     restart_n;
    longint unsigned restart_count;
    int              restarts [2];
    logic [35:0]     first_n [2];
    longint unsigned first_count [2];
    logic [35:0]     last_n [2];
    longint unsigned last_count [2];
    bit              sampled;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      n = '0;
      count = 0;
      active = 1'b0;
      big_terms = 0;
      terms = 0;
      swap_n = '0;
      swap_count = 0;
      restart_n = '0;
      restart_count = 0;
      sampled = 1'b0;
      for (int k = 0; k < 32; k++) begin
        fill[k] = '0;
        for (int s = 0; s < 32; s++)
          history[k][s] = '0;
      end
      for (int h = 0; h < 2; h++) begin
        restart_flag[h] = 1'b0;
        saturated[h] = 1'b0;
        restarts[h] = 0;
        first_n[h] = '0;
        first_count[h] = 0;
        last_n[h] = '0;
        last_count[h] = 0;
        for (int b = 0; b < BINS; b++) begin
          bin_sum[h][b] = '0;
          valid[h][b] = 1'b0;
        end
      end
    endfunction

    // A restart with no sample since the last one replaces it in the active half's record
    function void restart();
      for (int k = 0; k < 32; k++)
        fill[k] = '0;
      restart_n = n;
      restart_count = count;
      restart_flag[active] = 1'b1;
      if ((restarts[active] == 0 || sampled) && restarts[active] < 15)
        restarts[active]++;
      last_n[active] = n;
      last_count[active] = count;
      if (restarts[active] == 1) begin
        first_n[active] = n;
        first_count[active] = count;
      end
      sampled = 1'b0;
    endfunction

    function void swap(bit half);
      if (half == active)
        return;
      active = half;
      restart_flag[half] = 1'b0;
      restarts[half] = 0;
      for (int b = 0; b < BINS; b++)
        valid[half][b] = 1'b0;
      swap_n = n;
      swap_count = count;
    endfunction

    function void load(logic [35:0] value);
      n = value;
    endfunction

    function void add(int bin, logic [63:0] square);
      logic [64:0] sum;
      logic [63:0] base;
      base = valid[active][bin] ? bin_sum[active][bin] : 64'd0;
      sum = {1'b0, base} + {1'b0, square};
      if (sum[64]) begin
        bin_sum[active][bin] = '1;
        saturated[bin[3]] = 1'b1;
      end else begin
        bin_sum[active][bin] = sum[63:0];
      end
      valid[active][bin] = 1'b1;
    endfunction

    function void take(logic [31:0] u);
      int top;
      logic [35:0] j;
      int slot;
      logic [31:0] d;
      longint signed wide;
      logic [63:0] square;
      top = (n[31:0] == 32'd0) ? 31 : trailing_zeros(n[31:0]);
      for (int k = 0; k <= top; k++) begin
        j = n >> k;
        slot = int'(j[4:0]);
        for (int m = 8; m <= 15; m++) begin
          if (int'(fill[k]) >= 2 * m) begin
            d = u - (history[k][(slot - m) & 31] << 1) + history[k][(slot - 2 * m) & 31];
            wide = longint'(signed'(d));
            square = 64'(wide * wide);
            if (square >= BIG_TERM)
              big_terms++;
            terms++;
            add(8 * k + m - 8, square);
          end
        end
        history[k][slot] = u;
        if (fill[k] < 5'd30)
          fill[k] = fill[k] + 5'd1;
      end
      n = n + 36'd1;
      count++;
      sampled = 1'b1;
    endfunction

    function logic [63:0] shadow_bin(int bin);
      return valid[!active][bin] ? bin_sum[!active][bin] : 64'd0;
    endfunction
  endclass


  // The host's term count of each closed interval, from the shadow half's restart record
  // (specification, Term counts). It keeps where its interval began and the run carried in.
  class host_count;
    longint unsigned start;
    bit              carried;
    longint unsigned carried_n;
    longint unsigned carried_count;
    longint unsigned terms [BINS];

    function new();
      start = 0;
      carried = 1'b0;
    endfunction

    // M_k(a, L): the multiples of 2^k among the L integers from a on
    function longint unsigned multiples(int octave, longint unsigned first, longint unsigned length);
      longint unsigned round_up;
      round_up = (64'd1 << octave) - 64'd1;
      return ((first + length + round_up) >> octave) - ((first + round_up) >> octave);
    endfunction

    function void add_run(longint unsigned run_n, longint unsigned run_count, longint unsigned run_end,
                          longint unsigned end_count);
      longint unsigned first;
      longint unsigned updates;
      longint unsigned earlier;
      longint unsigned skipped;
      if (run_end > end_count)
        run_end = end_count;
      first = (run_count > start) ? run_count : start;
      if (run_end <= first)
        return;
      for (int k = 0; k < 32; k++) begin
        updates = multiples(k, run_n, run_end - run_count);
        earlier = multiples(k, run_n, first - run_count);
        for (int m = 8; m <= 15; m++) begin
          skipped = (earlier > 64'(2 * m)) ? earlier : 64'(2 * m);
          if (updates > skipped)
            terms[8 * k + m - 8] += updates - skipped;
        end
      end
    endfunction

    // The interval closed at end_count; returns 0 when its counts are not exact
    function bit close(longint unsigned end_count, int number, longint unsigned first_n,
                       longint unsigned first_count, longint unsigned last_n, longint unsigned last_count);
      bit exact;
      foreach (terms[b])
        terms[b] = 0;
      exact = number < 3;
      if (exact) begin
        if (carried)
          add_run(carried_n, carried_count, (number > 0) ? first_count : end_count, end_count);
        if (number == 1)
          add_run(first_n, first_count, end_count, end_count);
        if (number == 2) begin
          add_run(first_n, first_count, last_count, end_count);
          add_run(last_n, last_count, end_count, end_count);
        end
      end
      start = end_count;
      if (number > 0) begin
        carried = 1'b1;
        carried_n = last_n;
        carried_count = last_count;
      end
      return exact;
    endfunction
  endclass


  function automatic int round_half_away(real value);
    int magnitude;
    magnitude = $rtoi($floor(((value < 0.0) ? -value : value) + 0.5));
    return (value < 0.0) ? -magnitude : magnitude;
  endfunction

  function automatic real sinc(real value);
    if (value == 0.0)
      return 1.0;
    return $sin(PI * value) / (PI * value);
  endfunction

  // ADC tones: a carrier near the NCO with a slow phase modulation and a little noise on each
  // channel. An optional turn swaps the two offsets at one sample index, so that the unwrapped
  // phase ramps up and then down and the second differences grow large.

  class adc_stimulus;
    real             carrier_hz;
    real             offset_hz [2];
    real             depth_turns [2];
    real             rate_hz [2];
    real             amplitude;
    int              noise_lsb;
    longint          turn_index;
    int unsigned     seed;

    // Table mode: sample i of a stream is entry first + (offset + i) mod length of its table
    bit              from_table;
    logic [13:0]     table_a [$];
    logic [13:0]     table_b [$];
    int              table_first [2];
    int              table_length [2];
    longint          stream_base [2];
    longint          stream_offset [2];

    // Samples kept while a search recomputes the same indices many times
    longint          kept_first [2];
    logic [13:0]     kept [2][$];

    function new(int unsigned seed_value, logic [31:0] nco_step);
      seed = seed_value;
      carrier_hz = real'(nco_step) / 4294967296.0 * ADC_RATE_HZ;
      offset_hz[0] = 20.0e3;
      offset_hz[1] = -15.0e3;
      depth_turns[0] = 0.02;
      depth_turns[1] = 0.01;
      rate_hz[0] = 37.0e3;
      rate_hz[1] = 23.0e3;
      amplitude = 5000.0;
      noise_lsb = 3;
      turn_index = -1;
      from_table = 1'b0;
    endfunction

    // Integer hash of (seed, channel, index), so that any sample can be recomputed
    function int unsigned scramble(int channel, longint index);
      logic [63:0] h;
      h = 64'(index) ^ (64'(seed) << 32) ^ (64'(channel) << 62);
      h = h ^ (h >> 33);
      h = h * 64'hff51afd7ed558ccd;
      h = h ^ (h >> 33);
      h = h * 64'hc4ceb9fe1a85ec53;
      h = h ^ (h >> 33);
      return h[31:0];
    endfunction

    function real phase_turns(int channel, longint index);
      real offset;
      real ramp;
      offset = offset_hz[channel];
      if (turn_index >= 0 && index >= turn_index)
        ramp = (carrier_hz + offset) * real'(turn_index) + (carrier_hz - offset) * real'(index - turn_index);
      else
        ramp = (carrier_hz + offset) * real'(index);
      ramp = ramp / ADC_RATE_HZ;
      ramp = ramp - $floor(ramp);
      return ramp + depth_turns[channel] * $sin(2.0 * PI * rate_hz[channel] * real'(index) / ADC_RATE_HZ);
    endfunction

    function void keep(int channel, longint first, longint last);
      kept[channel].delete();
      kept_first[channel] = first;
      for (longint index = first; index <= last; index++)
        kept[channel].push_back(sample(channel, index));
    endfunction

    function void forget();
      kept[0].delete();
      kept[1].delete();
    endfunction

    function logic [13:0] sample(int channel, longint index);
      real value;
      int level;
      longint position;
      int entry;
      if (index >= kept_first[channel] && index - kept_first[channel] < longint'(kept[channel].size()))
        return kept[channel][index - kept_first[channel]];
      if (from_table) begin
        if (table_length[channel] <= 0)
          return 14'd0;
        position = (stream_offset[channel] + index - stream_base[channel]) % table_length[channel];
        if (position < 0)
          position += table_length[channel];
        entry = int'(position) + table_first[channel];
        if (channel == 0)
          return table_a[entry];
        return table_b[entry];
      end
      value = amplitude * $cos(2.0 * PI * phase_turns(channel, index));
      value = value + real'(int'(scramble(channel, index) % (2 * noise_lsb + 1)) - noise_lsb);
      level = round_half_away(value);
      if (level > 8191)
        level = 8191;
      if (level < -8192)
        level = -8192;
      return level[13:0];
    endfunction
  endclass

  // Data path arithmetic from the specification, for one run from a data path restart
  class datapath_reference;
    int taps;
    int sine_table [256];
    int coefficient [4][48];
    int angle [14];

    function new();
      int length;
      real window;
      real shape [48];
      real total;
      taps = 0;
      for (int i = 0; i < 256; i++)
        sine_table[i] = round_half_away(32767.0 * $sin(PI * (real'(i) + 0.5) / 512.0));
      for (int t = 1; t <= 3; t++) begin
        length = 16 * t;
        total = 0.0;
        for (int k = 0; k < length; k++) begin
          window = 0.42 - 0.5 * $cos(2.0 * PI * (real'(k) + 0.5) / real'(length))
                   + 0.08 * $cos(4.0 * PI * (real'(k) + 0.5) / real'(length));
          shape[k] = sinc((real'(k) - real'(length - 1) / 2.0) / 16.0) * window;
          total = total + shape[k];
        end
        for (int k = 0; k < length; k++)
          coefficient[t][k] = round_half_away(32768.0 * shape[k] / total);
      end
      for (int i = 0; i < 14; i++)
        angle[i] = round_half_away(65536.0 * $atan($pow(2.0, -real'(i))) / (2.0 * PI));
    endfunction

    function int sine(logic [9:0] a);
      case (a[9:8])
        2'd0: return sine_table[a[7:0]];
        2'd1: return sine_table[255 - a[7:0]];
        2'd2: return -sine_table[a[7:0]];
        default: return -sine_table[255 - a[7:0]];
      endcase
    endfunction

    function logic [15:0] cordic(int i_value, int q_value);
      int x;
      int y;
      int x_next;
      int y_next;
      logic [15:0] z;
      x = i_value;
      y = q_value;
      z = 16'd0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 16'd32768;
      end
      for (int i = 0; i < 14; i++) begin
        if (y < 0) begin
          x_next = x - (y >>> i);
          y_next = y + (x >>> i);
          z = z - 16'(angle[i]);
        end else begin
          x_next = x + (y >>> i);
          y_next = y - (x >>> i);
          z = z + 16'(angle[i]);
        end
        x = x_next;
        y = y_next;
      end
      return z;
    endfunction

    function int saturate18(longint value);
      if (value > 131071)
        return 131071;
      if (value < -131072)
        return -131072;
      return int'(value);
    endfunction

    // Words u(0) .. u(count-1) of a run whose pair k is A[a0 + k] and B[b0 + k]
    function void run(adc_stimulus stimulus, int taps_used, longint a0, longint b0,
                      logic [31:0] step, int count, ref logic [31:0] words [$]);
      int pairs;
      int length;
      int mixed [4][$];
      logic [31:0] phase;
      int cosine;
      int sine_value;
      int x;
      longint acc [4];
      int y [4];
      logic [15:0] phi [2];
      logic [15:0] difference;
      logic [15:0] previous;
      logic [31:0] u;
      words.delete();
      pairs = 16 * count;
      length = 16 * taps_used;
      phase = 32'd0;
      for (int k = 0; k < pairs; k++) begin
        cosine = sine(phase[31:22] + 10'd256);
        sine_value = sine(phase[31:22]);
        for (int channel = 0; channel < 2; channel++) begin
          x = int'(signed'(stimulus.sample(channel, (channel == 0 ? a0 : b0) + k)));
          mixed[2 * channel].push_back((x * cosine) >>> 11);
          mixed[2 * channel + 1].push_back((-(x * sine_value)) >>> 11);
        end
        phase = phase + step;
      end
      previous = 16'd0;
      u = 32'd0;
      for (int m = 0; m < count; m++) begin
        for (int stream = 0; stream < 4; stream++) begin
          acc[stream] = 0;
          for (int k = 0; k < length; k++)
            if (16 * m + 15 - k >= 0)
              acc[stream] += longint'(coefficient[taps_used][k]) * longint'(mixed[stream][16 * m + 15 - k]);
          y[stream] = saturate18(acc[stream] >>> 15);
        end
        phi[0] = cordic(y[0], y[1]);
        phi[1] = cordic(y[2], y[3]);
        difference = phi[0] - phi[1];
        if (m == 0)
          u = 32'(signed'(difference));
        else
          u = u + 32'(signed'(16'(difference - previous)));
        previous = difference;
        words.push_back(u);
      end
    endfunction
  endclass

endpackage
