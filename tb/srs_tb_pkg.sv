// Stimulus for the top-level testbench: random numbers and channel sets of one UE
package srs_tb_pkg;

  // Random numbers
  // The bench draws from its own xorshift64* generator, so that a seed gives the same stimulus in every simulator.
  class bench_random;

    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Inclusive range
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 32;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction

    // Uniform in [0, 1)
    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // Standard normal, by Box and Muller
    function real gauss();
      real radius;
      real angle;
      radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
      angle = 6.283185307179586 * uniform();
      return radius * $cos(angle);
    endfunction

  endclass

  // Channel kinds
  typedef enum int {
    CHANNEL_RANDOM,
    CHANNEL_FULL_SCALE,
    CHANNEL_ZERO,
    CHANNEL_ONE_PORT,
    CHANNEL_RANK_ONE
  } channel_kind_t;

  // One UE: its samples, noise and framing
  class ue_stimulus;

    int resources;
    logic [3:0] four_port;
    logic [7:0] tag;
    logic [31:0] sample [4][8][32][4];
    logic [15:0] noise [4][8];

    // Shared part of the resources' channels, so that alignment has something to track
    local real common_re [8][32][4];
    local real common_im [8][32][4];

    function new(int resources, logic [3:0] four_port, logic [7:0] tag);
      this.resources = resources;
      this.four_port = four_port;
      this.tag = tag;
      for (int r = 0; r < 4; r++) begin
        for (int g = 0; g < 8; g++) begin
          noise[r][g] = '0;
          for (int rx = 0; rx < 32; rx++) begin
            for (int t = 0; t < 4; t++) begin
              sample[r][g][rx][t] = '0;
            end
          end
        end
      end
    endfunction

    function int beats();
      return 256 * resources;
    endfunction

    // Beat b carries resource b[9:8], group b[7:5] and receive port b[4:0]
    function logic [127:0] beat_data(int index);
      int r;
      int g;
      int rx;
      r = (index >> 8) & 3;
      g = (index >> 5) & 7;
      rx = index & 31;
      return {sample[r][g][rx][3], sample[r][g][rx][2], sample[r][g][rx][1], sample[r][g][rx][0]};
    endfunction

    function logic [15:0] beat_noise(int index);
      return noise[(index >> 8) & 3][(index >> 5) & 7];
    endfunction

    function int ports_of(int r);
      return four_port[r] ? 4 : 2;
    endfunction

    static function logic [15:0] quantize(real value);
      real rounded;
      rounded = value < 0.0 ? value - 0.5 : value + 0.5;
      if (rounded > 32767.0) begin
        return 16'sd32767;
      end
      if (rounded < -32767.0) begin
        return -16'sd32767;
      end
      return 16'(int'($rtoi(rounded)));
    endfunction

    // Channels of every resource, then the noise
    function void fill(bench_random rng, channel_kind_t kind, int noise_low, int noise_high);
      for (int g = 0; g < 8; g++) begin
        for (int rx = 0; rx < 32; rx++) begin
          for (int t = 0; t < 4; t++) begin
            common_re[g][rx][t] = rng.gauss() * 0.7071;
            common_im[g][rx][t] = rng.gauss() * 0.7071;
          end
        end
      end
      for (int r = 0; r < resources; r++) begin
        fill_resource(rng, r, kind);
        fill_noise(rng, r, noise_low, noise_high);
      end
    endfunction

    function void fill_resource(bench_random rng, int r, channel_kind_t kind);
      real amplitude;
      real rho;
      real spread;
      real phase;
      real slope;
      real gain [4];
      real row [32];
      real column [4];
      real re;
      real im;
      real turned_re;
      real turned_im;
      real angle;

      amplitude = 2.0 ** (8.0 + 4.0 * rng.uniform());
      rho = r == 0 ? 1.0 : 0.3 + 0.65 * rng.uniform();
      spread = $sqrt(1.0 - rho * rho);
      phase = r == 0 ? 0.0 : 6.283185307179586 * rng.uniform();
      slope = r == 0 ? 0.0 : 0.8 * (rng.uniform() - 0.5);
      for (int t = 0; t < 4; t++) begin
        gain[t] = 0.15 + 0.85 * rng.uniform();
        column[t] = rng.gauss();
      end
      for (int rx = 0; rx < 32; rx++) begin
        row[rx] = rng.gauss();
      end

      for (int g = 0; g < 8; g++) begin
        angle = phase + slope * g;
        for (int rx = 0; rx < 32; rx++) begin
          for (int t = 0; t < 4; t++) begin
            if (t >= ports_of(r) || kind == CHANNEL_ZERO || (kind == CHANNEL_ONE_PORT && t != 0)) begin
              sample[r][g][rx][t] = '0;
            end else if (kind == CHANNEL_FULL_SCALE) begin
              sample[r][g][rx][t] = rng.word();
            end else begin
              if (kind == CHANNEL_RANK_ONE) begin
                re = row[rx] * column[t];
                im = row[(rx + 7) % 32] * column[t];
              end else begin
                re = rho * common_re[g][rx][t] + spread * rng.gauss() * 0.7071;
                im = rho * common_im[g][rx][t] + spread * rng.gauss() * 0.7071;
              end
              turned_re = re * $cos(angle) - im * $sin(angle);
              turned_im = re * $sin(angle) + im * $cos(angle);
              sample[r][g][rx][t] = {quantize(turned_im * amplitude * gain[t]), quantize(turned_re * amplitude * gain[t])};
            end
          end
        end
      end
    endfunction

    // Log-uniform noise between the bounds; a low bound of 0 also draws 0 now and then
    function void fill_noise(bench_random rng, int r, int noise_low, int noise_high);
      real low;
      real high;
      for (int g = 0; g < 8; g++) begin
        if (noise_low == 0 && rng.chance(20)) begin
          noise[r][g] = '0;
        end else begin
          low = $ln(real'(noise_low < 1 ? 1 : noise_low));
          high = $ln(real'(noise_high));
          noise[r][g] = 16'($rtoi($exp(low + (high - low) * rng.uniform())));
        end
      end
    endfunction

    // Resource `to` becomes an exact copy of resource `from`, noise included
    function void copy_resource(int from, int to);
      for (int g = 0; g < 8; g++) begin
        noise[to][g] = noise[from][g];
        for (int rx = 0; rx < 32; rx++) begin
          for (int t = 0; t < 4; t++) begin
            sample[to][g][rx][t] = sample[from][g][rx][t];
          end
        end
      end
    endfunction

    function void scale_resource(int r, int shift);
      logic signed [15:0] i;
      logic signed [15:0] q;
      for (int g = 0; g < 8; g++) begin
        for (int rx = 0; rx < 32; rx++) begin
          for (int t = 0; t < 4; t++) begin
            i = sample[r][g][rx][t][15:0];
            q = sample[r][g][rx][t][31:16];
            sample[r][g][rx][t] = {q >>> shift, i >>> shift};
          end
        end
      end
    endfunction

    function void set_noise(int r, logic [15:0] value);
      for (int g = 0; g < 8; g++) begin
        noise[r][g] = value;
      end
    endfunction

    function void set_sample(int r, int g, int rx, int t, int i, int q);
      sample[r][g][rx][t] = {16'(q), 16'(i)};
    endfunction

    // Layers sent through the columns of a precoder V (codes 0, +1, -1, +j, -j at v[3(4l+t)+2 : 3(4l+t)]):
    // h[rx][t] = sum over layers l of a_l[rx] conj(V[t][l]), plus independent noise of rms `spread` per part.
    // Each a_l is complex gaussian of rms amplitude[l], and `correlation` of it is shared between the layers.
    function void fill_precoded(bench_random rng, int r, logic [47:0] v, int layers, real amplitude [4],
                                real correlation, real spread);
      real shared_re;
      real shared_im;
      real a_re [4];
      real a_im [4];
      real re;
      real im;
      real own;
      logic [2:0] code;

      own = $sqrt(1.0 - correlation * correlation);
      for (int g = 0; g < 8; g++) begin
        for (int rx = 0; rx < 32; rx++) begin
          shared_re = rng.gauss() * 0.7071;
          shared_im = rng.gauss() * 0.7071;
          for (int l = 0; l < layers; l++) begin
            a_re[l] = amplitude[l] * (correlation * shared_re + own * rng.gauss() * 0.7071);
            a_im[l] = amplitude[l] * (correlation * shared_im + own * rng.gauss() * 0.7071);
          end
          for (int t = 0; t < 4; t++) begin
            re = spread * rng.gauss();
            im = spread * rng.gauss();
            for (int l = 0; l < layers; l++) begin
              code = v[3 * (4 * l + t) +: 3];
              case (code)
                3'd1: begin re += a_re[l]; im += a_im[l]; end
                3'd2: begin re -= a_re[l]; im -= a_im[l]; end
                3'd3: begin re += a_im[l]; im -= a_re[l]; end
                3'd4: begin re -= a_im[l]; im += a_re[l]; end
                default: ;
              endcase
            end
            sample[r][g][rx][t] = t < ports_of(r) ? {quantize(im), quantize(re)} : 32'd0;
          end
        end
      end
    endfunction

  endclass

endpackage
