// Reflected signal generator
package pat_signal_pkg;

  // Stateless 64-bit mixer, so a sample depends on its index alone
  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // GPS C/A Gold code, chip 0 first, from the G2 start state; bit value 1 means -1
  function automatic logic [1022:0] gold_code(input logic [9:0] g2_start);
    logic [9:0] g1;
    logic [9:0] g2;
    logic [1022:0] chips;
    logic g1_feedback;
    logic g2_feedback;
    g1 = 10'h3ff;
    g2 = g2_start;
    for (int chip = 0; chip < 1023; chip++) begin
      chips[chip] = g1[9] ^ g2[9];
      g1_feedback = g1[2] ^ g1[9];
      g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], g1_feedback};
      g2 = {g2[8:0], g2_feedback};
    end
    return chips;
  endfunction

  // Uniform value in [-1, 1) from a hash
  function automatic real uniform(input longint unsigned key);
    longint unsigned bits;
    bits = mix64(key) >> 11;
    return 2.0 * (real'(bits) / 9007199254740992.0) - 1.0;
  endfunction

  // Round and clip to a 4-bit two's complement value
  function automatic logic [3:0] quantize(input real value);
    int level;
    level = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
    if (level > 7) begin
      level = 7;
    end
    if (level < -8) begin
      level = -8;
    end
    return level[3:0];
  endfunction

  // One direct-path replica as seen at the antenna after reflection
  class pat_component;
    real             amplitude;
    logic [1022:0]   chips;
    longint unsigned code_phase;
    longint unsigned code_rate;
    real             carrier_phase;
    real             carrier_frequency;
    real             carrier_rate;
    longint unsigned data_period;
    longint unsigned data_offset;
    bit              data_flips;
    longint unsigned data_seed;
    longint unsigned fade_start;
    longint unsigned fade_end;
    real             fade_gain;

    function new();
      amplitude = 0.0;
      chips = '0;
      code_phase = 0;
      code_rate = 0;
      carrier_phase = 0.0;
      carrier_frequency = 0.0;
      carrier_rate = 0.0;
      data_period = 0;
      data_offset = 0;
      data_flips = 1'b0;
      data_seed = 1;
      fade_start = 0;
      fade_end = 0;
      fade_gain = 1.0;
    endfunction

    // Code chip (+1 or -1) at a sample, code phase in chips times 2^32
    function automatic real chip_sign(input longint unsigned index);
      longint unsigned phase;
      int unsigned chip;
      phase = code_phase + code_rate * index;
      chip = int'((phase >> 32) % 1023);
      return chips[chip] ? -1.0 : 1.0;
    endfunction

    // Navigation data sign at a sample
    function automatic real data_sign(input longint unsigned index);
      longint unsigned bit_number;
      if (!data_flips || data_period == 0) begin
        return 1.0;
      end
      bit_number = (index + data_offset) / data_period;
      return mix64(bit_number ^ data_seed)[0] ? -1.0 : 1.0;
    endfunction

    // Carrier phase in cycles at a sample
    function automatic real phase_at(input longint unsigned index);
      real n;
      n = real'(index);
      return carrier_phase + carrier_frequency * n + 0.5 * carrier_rate * n * n;
    endfunction

    function automatic void add_to(input longint unsigned index, inout real i_value, inout real q_value);
      real gain;
      real angle;
      gain = amplitude * chip_sign(index) * data_sign(index);
      if (index >= fade_start && index < fade_end) begin
        gain = gain * fade_gain;
      end
      angle = 2.0 * 3.14159265358979323846 * phase_at(index);
      i_value += gain * $cos(angle);
      q_value += gain * $sin(angle);
    endfunction
  endclass

  // Sum of components and noise, quantized to 4-bit I and Q
  class pat_signal;
    pat_component    components[$];
    real             noise;
    longint unsigned noise_seed;
    bit              fixed;
    logic [7:0]      fixed_value;

    function new();
      noise = 0.0;
      noise_seed = 64'h5eed;
      fixed = 1'b0;
      fixed_value = 8'h00;
    endfunction

    function automatic logic [7:0] value(input longint unsigned index);
      real i_value;
      real q_value;
      if (fixed) begin
        return fixed_value;
      end
      i_value = noise * uniform({index[47:0], 16'h0001} ^ noise_seed);
      q_value = noise * uniform({index[47:0], 16'h0002} ^ noise_seed);
      foreach (components[k]) begin
        components[k].add_to(index, i_value, q_value);
      end
      return {quantize(i_value), quantize(q_value)};
    endfunction
  endclass

endpackage
