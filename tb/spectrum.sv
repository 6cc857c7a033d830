package spectrum;

  localparam int FRAME = 64;
  localparam int POINTS = 32;
  localparam int BANDS = 32;
  localparam int FRACTION = 11;

  function automatic longint round_half_up(real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint window(int n);
    real half_sine;
    half_sine = $sin(3.14159265358979323846 * (real'(n) + 0.5) / real'(FRAME));
    return round_half_up(4095.0 * half_sine * half_sine);
  endfunction

  // W_points^k = cosine - j sine on the 11-bit grid
  function automatic void twiddle(int k, int points, output longint cosine, output longint sine);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(points);
    cosine = round_half_up(2048.0 * $cos(angle));
    sine = round_half_up(2048.0 * $sin(angle));
  endfunction

  function automatic int bit_of(int index, int position);
    return (index >> position) & 1;
  endfunction

  // butterflies on one index bit, halving with rounding, -j on the difference where another bit is set
  function automatic void butterflies(ref longint re[POINTS], ref longint im[POINTS], input int span_bit,
                                      input int rotate_bit);
    int span;
    longint sum_re;
    longint sum_im;
    longint difference_re;
    longint difference_im;
    longint swap;
    span = 1 << span_bit;
    for (int i = 0; i < POINTS; i++) begin
      if ((i & span) != 0)
        continue;
      sum_re = re[i] + re[i + span];
      sum_im = im[i] + im[i + span];
      difference_re = re[i] - re[i + span];
      difference_im = im[i] - im[i + span];
      if (rotate_bit >= 0 && bit_of(i, rotate_bit) == 1) begin
        swap = difference_re;
        difference_re = difference_im;
        difference_im = -swap;
      end
      re[i] = round_shift(sum_re, 1);
      im[i] = round_shift(sum_im, 1);
      re[i + span] = round_shift(difference_re, 1);
      im[i + span] = round_shift(difference_im, 1);
    end
  endfunction

  function automatic void rotations(ref longint re[POINTS], ref longint im[POINTS], input bit fine);
    int exponent;
    longint cosine;
    longint sine;
    longint x;
    longint y;
    for (int i = 0; i < POINTS; i++) begin
      if (fine)
        exponent = ((i & 3) * (bit_of(i, 4) + 2 * bit_of(i, 3) + 4 * bit_of(i, 2))) % POINTS;
      else
        exponent = 4 * bit_of(i, 4) * bit_of(i, 2);
      twiddle(exponent, POINTS, cosine, sine);
      x = re[i];
      y = im[i];
      re[i] = round_shift(x * cosine + y * sine, FRACTION);
      im[i] = round_shift(y * cosine - x * sine, FRACTION);
    end
  endfunction

  function automatic longint power(longint re, longint im);
    return (re * re + im * im) >>> 6;
  endfunction

  // band powers of one frame of 64 output samples
  function automatic void frame_powers(input int samples[FRAME], output longint powers[BANDS]);
    longint re[POINTS];
    longint im[POINTS];
    longint z_re[POINTS];
    longint z_im[POINTS];
    longint xw[FRAME];
    longint cosine;
    longint sine;
    longint s_re;
    longint s_im;
    longint d_re;
    longint d_im;
    longint q_re;
    longint q_im;
    longint total;
    int reversed;
    int low;
    int high;
    for (int n = 0; n < FRAME; n++)
      xw[n] = (longint'(samples[n]) * window(n) + 64) >>> 7;
    for (int m = 0; m < POINTS; m++) begin
      re[m] = xw[2 * m];
      im[m] = xw[2 * m + 1];
    end

    // radix 2^3 then 2^2, natural order out after a bit reversal
    butterflies(re, im, 4, 3);
    rotations(re, im, 0);
    butterflies(re, im, 3, 2);
    butterflies(re, im, 2, -1);
    rotations(re, im, 1);
    butterflies(re, im, 1, 0);
    butterflies(re, im, 0, -1);
    for (int i = 0; i < POINTS; i++) begin
      reversed = 0;
      for (int b = 0; b < 5; b++)
        reversed |= bit_of(i, b) << (4 - b);
      z_re[reversed] = re[i];
      z_im[reversed] = im[i];
    end

    // real split, pairs (k, 32 - k), with (0, 16) special
    for (int k = 0; k < 16; k++) begin
      low = k;
      if (k == 0) begin
        total = z_re[0] + z_im[0];
        s_re = total + z_re[16];
        s_im = z_im[16];
        d_re = z_im[16];
        d_im = total - z_re[16];
        high = 16;
      end else begin
        s_re = z_re[k] + z_re[POINTS - k];
        s_im = z_im[k] - z_im[POINTS - k];
        d_re = z_re[k] - z_re[POINTS - k];
        d_im = z_im[k] + z_im[POINTS - k];
        high = POINTS - k;
      end
      twiddle(low, 2 * POINTS, cosine, sine);
      q_re = cosine * d_im - sine * d_re;
      q_im = -(cosine * d_re + sine * d_im);
      powers[low] = power(round_shift(s_re * 2048 + q_re, FRACTION + 1), round_shift(s_im * 2048 + q_im, FRACTION + 1));
      if (high < BANDS)
        powers[high] = power(round_shift(s_re * 2048 - q_re, FRACTION + 1),
                             round_shift(s_im * 2048 - q_im, FRACTION + 1));
    end
  endfunction

endpackage
