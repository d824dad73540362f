`timescale 1ns/1ps

// Sample recipe shared with the case generator
package tb_stimulus_pkg;

  localparam int SLOT_UNITS = 128;
  localparam int LONG_SLOTS = 240;
  localparam int SHORT_SLOTS = 128;

  // noise generator
  function automatic int unsigned xorshift(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int noise_value(int unsigned first, int unsigned second, int k, int noise_bits);
    int unsigned nibble;
    int value;
    if (noise_bits == 0)
      return 0;
    nibble = (k < 8) ? (first >> (4 * k)) : (second >> (4 * (k - 8)));
    value = int'(nibble & ((32'd1 << noise_bits) - 1));
    if (value >= (1 << (noise_bits - 1)))
      value = value - (1 << noise_bits);
    return value;
  endfunction

  // overlap of [a, b) and [c, d)
  function automatic longint overlap(longint a, longint b, longint c, longint d);
    longint low;
    longint high;
    low = (a > c) ? a : c;
    high = (b < d) ? b : d;
    return (high > low) ? high - low : 0;
  endfunction

  // slot j of a reply carries a pulse
  function automatic bit slot_active(int j, bit long_reply, logic [111:0] bits);
    int i;
    int count;
    count = long_reply ? 112 : 56;
    if (j == 0 || j == 2 || j == 7 || j == 9)
      return 1'b1;
    if (j < 16)
      return 1'b0;
    i = (j - 16) / 2;
    if (i >= count)
      return 1'b0;
    return ((j - 16) % 2 == 0) ? bits[111 - i] : !bits[111 - i];
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  // envelope weight of a reply over sample s, 0 to 16
  function automatic int reply_weight(longint start16, bit long_reply, logic [111:0] bits,
                                      longint s);
    longint rel;
    longint first;
    int slots;
    longint weight;
    slots = long_reply ? LONG_SLOTS : SHORT_SLOTS;
    rel = 16 * s - start16;
    weight = 0;
    first = floor_div(rel, SLOT_UNITS);
    for (longint j = first; j <= first + 1; j++) begin
      if (j >= 0 && j < slots && slot_active(int'(j), long_reply, bits))
        weight += overlap(SLOT_UNITS * j, SLOT_UNITS * j + SLOT_UNITS, rel, rel + 16);
    end
    return int'(weight);
  endfunction

  function automatic logic [7:0] saturate8(int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  // signed I or Q of element e from a packed amplitude set
  function automatic int amplitude(logic [95:0] amps, int e, bit quadrature);
    return int'($signed(amps[16 * e + (quadrature ? 8 : 0) +: 8]));
  endfunction

  // carrier offset: amplitude turned by a table entry, both parts in 1/127
  function automatic int turned(logic [95:0] amps, int e, bit quadrature, logic [15:0] rotation);
    int i;
    int q;
    int c;
    int s;
    i = amplitude(amps, e, 1'b0);
    q = amplitude(amps, e, 1'b1);
    c = int'($signed(rotation[7:0]));
    s = int'($signed(rotation[15:8]));
    return quadrature ? i * s + q * c : i * c - q * s;
  endfunction

  function automatic int unsigned checksum_step(int unsigned sum, logic [95:0] data);
    sum = sum * 33 + data[31:0];
    sum = sum * 33 + data[63:32];
    sum = sum * 33 + data[95:64];
    return sum;
  endfunction

endpackage
