Sunshiner-SRS block specification
=================================

Sunshiner-SRS picks, for one uplink UE at a time, the SRS resource (SRI), the codebook precoder (TPMI) and the rank
that give the highest estimated capacity. Channel estimates stream in from the estimator on the west edge. Each
non-reference resource is aligned in phase to the reference resource, and every resource is reduced to one 4x4
Hermitian covariance per frequency group. A row of candidate lanes then evaluates every allowed precoder on every
group, and the scheduler on the east edge gets SRI, TPMI, rank and capacity back.

The block is one flat level, ``sunshiner_srs``, on ASAP7 at 1.05 GHz, and is one of four instances in the baseband SoC,
one per 100 MHz carrier. Ports, ring registers and the outcome of every collision are in the Sunshiner-SRS interface document. This page
covers operation, number formats, the units and the budgets. The floorplan and power grid have documents of their
own (Floorplan, Power grid).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core_clk
     - core_clk (south edge, middle)
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ring_clk
     - ring_clk (north edge)
     - 4.0 ns (250 MHz), asynchronous to core_clk
     - 10 ns, from the same tester clock as core_clk

Release 2.1, the faster grade, runs core_clk at 0.870 ns (1.15 GHz) with the same RTL, so every cycle count in
this specification holds for it unchanged. Both clocks have 30 ps setup and 8 ps hold uncertainty in every mode. Timing uses 5% OCV derates on cells and nets,
and 10% on the SRAMs, whose views are typical only. Setup is closed at SS (0.63 V, 100 C), hold at SS and FF.

In ``func``, scan_en and test_mode are 0. In ``shift``, both are 1, both clock ports carry the 100 MHz tester clock and
are timed as one synchronous pair. There is no at-speed capture mode.

Each domain has its own reset, active low. The reset is synchronized on both edges: two synchronizer flops and one
more register in its own domain (``reset_sync``). No flop has an asynchronous clear, because ASAP7 scan flops have
none. Every flop has a synchronous reset from its domain's synchronized reset, or no reset where a reset valid bit
qualifies it. The ready registers of the ports (ch_ready, sch_req_ready) take the synchronizer's second stage, so
they fall one cycle before the logic behind them is reset. In test_mode the synchronizers are bypassed, so that the
reset ports control reset during scan. Every clock gate is forced on while its domain's reset is asserted, so that
the synchronous resets reach the gated flops. What each reset does, and its minimum length of 8 ring_clk cycles,
are in the interface page.

The handshakes between the domains are four-phase, with a level request and a level acknowledge, each through a
``sync_2ff``. Data is held stable while a request is high, and a side captures only on a rising request or
acknowledge.

Operation of one UE
-------------------

**Ingest.** The ingest writes each beat into the channel store at bank {resource, group[2]} and word
{group[1:0], receive port}, and keeps the noise variance of each resource and group (taken on receive port 0) in a
register. A beat reaches the store two cycles after it is taken, and no beat of a UE is written once the UE is
dropped, those still in the two write registers included. Framing follows the interface page. When ch_last completes a UE, the ingest hands the UE (tag and resource
count) to the pass and the sequencer, and ch_ready stays low until the pass has read the whole store.

**Alignment and covariance pass.** The pass starts on a UE once it is complete. It handles the resources in order.
Resource r of the covariance store may be written only once the search of the previous UE has released it. For each
group, the pass reads the 32 beats of the resource. For a non-reference resource k it reads the reference beat and the
resource-k beat of each receive port in turn. Their correlation over receive and transmit ports drives the alignment
loop, and resource k's beats are derotated by the loop's phase for that group before the covariance engine. The
reference resource goes to the covariance engine unrotated. The engine takes one beat every three cycles. At the end
of each group it writes the 10 covariance entries, with the group's noise variance in the imaginary half of element 0.
The noise therefore travels with its UE. When all 8 groups of a resource are written, the resource is *written* for
this UE.

**Pairing.** A search request takes the oldest complete UE with the rules in the interface page. Reserved codes,
tag and resource-count mismatches are answered there. A pass runs to its end for every complete UE, one that pairing
drops included, and sets the ALIGN registers.

**Search.** The sequencer lists the allowed jobs in the order resource, rank, TPMI and deals them out LANES at a time.
Each deal is a *round* of 128 cycles: 8 slots of 16 cycles, one per group. In slot g the covariance store broadcasts the
10 entries of group g of every resource that the round uses (up to four), and each lane takes its own resource's
entries. A round is broadcast only when every resource it uses is written for this UE. Once the last round that reads
resource r has been broadcast, r is released to the next UE's pass. The sequencer writes every job's capacity to the
capacity store, keeps the best, and answers when the last capacity is in. Every search writes all 248 capacity words,
absent and disallowed jobs as invalid.

**Streaming.** The next UE's ingest overlaps the search, because the channel store is free once the pass has read it.
The next UE's pass overlaps it too, resource by resource, as the search releases the covariance store. Its search can
start as soon as its UE is complete and the previous search has finished, and its rounds wait only if the pass has not
yet written a resource they read. The channel store holds one UE, though, so the ingest takes the next UE only after
the pass has read the whole store. In a stream of four-resource UEs the interval between responses is therefore the
search time up to 6 lanes, and the ingest and pass time, about 4,950 cycles, at 7 and 8 lanes.

**Rank override.** The sequencer scans the valid capacity words of the requested rank (words of resource 0 to 3, TPMI
ascending) and answers with the best. From release 1.1, an override whose rank is above the RANK_LIMIT that the core
holds when it evaluates the override takes no word of the scan and answers *no candidate*; at or below the limit it is
unchanged.

**Rank limit (new in release 1.1).** CONFIG[10:9], RANK_LIMIT, caps the rank of every search for the carrier, whatever
the scheduler asks: it enters the per-resource, per-rank job counts beside sch_req_max_rank in the cycle that the
sequencer evaluates the request, so a search keeps the set that it started with. The core's copy arrives by the
existing CONFIG pull and is reset to 3 with the core, and the ring's register is reset to 3 with the ring, as KP, KI
and ALIGN_EN are. At the default, 3, every decision equals release 1.0's. Release 1.1 is built as a metal-only ECO on
the 1.0 layout (Sunshiner-SRS integration notes, section Release 1.1).

Number formats and arithmetic
-----------------------------

Model and RTL agree bit for bit. Every step below is exact integer arithmetic unless it says how it rounds.
``>>>`` is an arithmetic right shift, which rounds toward minus infinity. ``sat_n(x)`` clamps x to the n-bit two's
complement range. ``bitlen(x)`` of a non-negative integer is the position of its highest set bit plus one, and 0 for 0.

Channel samples
~~~~~~~~~~~~~~~

A channel estimate h = I + jQ has 16-bit two's complement parts. h[r][t] is receive port r, transmit port t.

Correlation
~~~~~~~~~~~

For a non-reference resource k and group g:

  c_g = sum over r = 0..31 and t = 0..3 of conj(h0[r][t]) * hk[r][t]

with h0 the reference resource. The real part is the sum of I0*Ik + Q0*Qk and the imaginary part the sum of
I0*Qk - Q0*Ik. Both are exact and fit 40-bit two's complement.

The correlator's output is c_g in block-normalized form. Let m = max(|Re c_g|, |Im c_g|) (41 bits unsigned) and
s = max(0, bitlen(m) - 17). Then x0 = Re c_g >>> s and y0 = Im c_g >>> s, both within 18-bit two's complement. This
pair is *the correlation entering the loop*, and the alignment bound counts from its register.

Angle
~~~~~

Phases are 16-bit unsigned, with 2^16 a full turn. The angle of (x0, y0) comes from 12 iterations of a vectoring
CORDIC on 20-bit two's complement x and y.

1. If x0 < 0: x = -x0, y = -y0, z = 0x8000. Otherwise x = x0, y = y0, z = 0.
2. For i = 0 to 11: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i), z + A_i; otherwise
   x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. All right-hand sides use the values before the iteration, and z
   wraps modulo 2^16.
3. The angle a_g is z.

A_i = round(65536 * atan(2^-i) / (2 pi)) for i = 0 to 11: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.

Alignment loop
~~~~~~~~~~~~~~

For each non-reference resource the loop starts with phase p_0 = 0 and slope v_0 = 0. After group g's correlation:

  e_g = (a_g - p_g) mod 2^16, read as 16-bit two's complement (the phase detector)

  v_(g+1) = (v_g + (e_g >>> KI)) mod 2^16, as 16-bit two's complement

  p_(g+1) = (p_g + v_(g+1) + (e_g >>> KP)) mod 2^16

KP and KI come from CONFIG and are latched at the start of the resource. With ALIGN_EN = 0 every p_g and v_g is 0.
The final p_8 and v_8 of each resource are held until the pass ends (pass_busy falls) and then go to the ALIGN
registers together, so that they hold the last completed pass while the next one runs. A resource that the last pass
did not have reads 0 there, and a core reset clears all four. CONFIG should change only while no complete UE waits for its pass, because
a change during a pass applies from the next resource on.

Group g of resource k is derotated by p_g. p_(g+1) must be in the derotator before the first beat of group g+1 reaches
it, at most 6 cycles after the correlation of group g enters the loop (3 CORDIC stages, the phase detector and loop
filter, the sine and cosine table, and the derotator load). The loop has no multicycle path.

Sine and cosine
~~~~~~~~~~~~~~~

The table T[i] = round(16384 * sin(2 pi i / 1024)) for i = 0 to 256 (T[256] = 16384) gives 1.14 values. With
q = p[15:14] and n = p[13:6]:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[n]
     - T[256 - n]
   * - 1
     - T[256 - n]
     - -T[n]
   * - 2
     - -T[n]
     - -T[256 - n]
   * - 3
     - -T[256 - n]
     - T[n]

Phase 0 gives sin = 0 and cos = 16384, which leaves every sample unchanged.

Derotation
~~~~~~~~~~

Each transmit-port sample h = I + jQ of a non-reference resource's beat is multiplied by conj(cos + j sin):

  I' = sat_16((I*cos + Q*sin + 8192) >>> 14)

  Q' = sat_16((Q*cos - I*sin + 8192) >>> 14)

Covariance
~~~~~~~~~~

Element e of pair (i, j), i <= j, in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3)
for e = 0 to 9, is accumulated exactly over the 32 receive ports of a group:

  acc_e = sum over r of h[r][i] * conj(h[r][j])

with real part I_i*I_j + Q_i*Q_j and imaginary part Q_i*I_j - I_i*Q_j per term, on the derotated samples. Both parts fit
38-bit two's complement. The stored entry is S_e = (acc_e + 32) >>> 6 per part, which fits 32 bits without
saturation. The entry is 64 bits: real part in [31:0], imaginary part in [63:32]. Element 0's imaginary part is zero by
construction, and the pass writes the group's noise variance, zero-extended to 32 bits, in its place.

Lane floating point
~~~~~~~~~~~~~~~~~~~

The lanes compute in a small floating-point format, *LF*, because the LDL factors span a wider range than any fixed
format of sensible width. An LF number has a sign s, a 10-bit two's complement exponent e and a 16-bit mantissa m.
Zero is s = 0, e = 0, m = 0. Any other value has m[15] = 1 and equals (-1)^s * m * 2^(e-15). The exponents met in this
design stay well within -512 to 511, so no operation checks for overflow.

``pack(s, x, k)`` makes the LF nearest below (-1)^s * x * 2^k in magnitude, for an unsigned integer x: zero if x = 0;
otherwise, with b = bitlen(x) - 1, m = x >> (b - 15) when b >= 15 and m = x << (15 - b) otherwise, and e = k + b. It
truncates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - operation
     - definition
   * - from integer X
     - pack(X < 0, abs(X), 0)
   * - neg(a)
     - a with s inverted, zero stays zero
   * - mul(a, b)
     - zero if a or b is zero, else pack(s_a xor s_b, m_a * m_b, e_a + e_b - 30)
   * - add(a, b)
     - If a is zero the result is b, and if b is zero it is a. Otherwise let u be the operand of larger magnitude
       (larger e, or equal e and larger or equal m; u = a when both match) and w the other, d = e_u - e_w,
       A = m_u << 16 and B = (m_w << 16) >> d (0 when d >= 32). S = A + B when the signs are equal, else S = A - B.
       The result is pack(s_u, S, e_u - 31), which is zero when S = 0.
   * - sub(a, b)
     - add(a, neg(b))
   * - recip(a)
     - For a > 0: (0, 0x8000, -e) when m = 0x8000, else (0, floor(2^31 / m), -e - 1). recip(0) saturates to
       (0, 0xFFFF, 200).
   * - ge(a, b)
     - a >= b as real values.
   * - log2(a)
     - For a > 0, a signed fixed-point value with 16 fractional bits: with f = m - 0x8000, i = f >> 9 and
       t = f mod 512, log2(a) = e * 65536 + G[i] + (((G[i+1] - G[i]) * t) >> 9).

G[j] = round(65536 * log2(1 + j/64)) for j = 0 to 64:
0, 1466, 2909, 4331, 5732, 7112, 8473, 9814, 11136, 12440, 13727, 14996, 16248, 17484, 18704, 19909, 21098, 22272,
23433, 24579, 25711, 26830, 27936, 29029, 30109, 31178, 32234, 33279, 34312, 35334, 36346, 37346, 38336, 39316, 40286,
41246, 42196, 43137, 44068, 44990, 45904, 46809, 47705, 48593, 49472, 50344, 51207, 52063, 52911, 53751, 54584, 55410,
56229, 57040, 57845, 58643, 59434, 60219, 60997, 61769, 62534, 63294, 64047, 64794, 65536.

Complex LF values are pairs (re, im). The complex helpers fix the order of every operation:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - helper
     - definition
   * - cmul(x, y)
     - (sub(mul(x.re, y.re), mul(x.im, y.im)), add(mul(x.re, y.im), mul(x.im, y.re)))
   * - cmulc(x, y) = x conj(y)
     - (add(mul(x.re, y.re), mul(x.im, y.im)), sub(mul(x.im, y.re), mul(x.re, y.im)))
   * - remulc(x, y) = Re(x conj(y))
     - add(mul(x.re, y.re), mul(x.im, y.im))
   * - abs2(x)
     - add(mul(x.re, x.re), mul(x.im, x.im))
   * - rmul(x, r)
     - (mul(x.re, r), mul(x.im, r))
   * - cadd(x, y), csub(x, y), cneg(x)
     - part by part

Candidate evaluation
~~~~~~~~~~~~~~~~~~~~

A job is one resource, rank L and TPMI. For each group it reads the 10 entries S_e of that resource and group.

1. **Noise.** sigma2 = max(S_0.im[15:0], 1), an unsigned 16-bit value.
2. **Channel Gram matrix.** C is the 4x4 Hermitian matrix with C_ij = conj(S_e(i,j)) and C_ji = S_e(i,j) for i < j, and
   C_ii = Re S_e(i,i) (the imaginary part of a diagonal entry is ignored, which also drops the noise held there).
   C equals H^H H of the resource, with H the 32 x 4 channel.
3. **Projection.** The precoder is W = V / sqrt(c), with V a 4 x L matrix of entries 0, +1, -1, +j, -j and c the
   scale class of the codebook entry (2, 4, 8, 12 or 16). B = V^H C V is formed exactly, by additions and sign and
   part swaps, for l <= m < L. B_ll is real. All parts fit 38-bit two's complement.
4. **Regularization.** n = c * sigma2 (exact, at most 20 bits). K is the 4x4 Hermitian matrix with K_ll = B_ll + n and
   K_ml = conj(B_lm) for l < m < L. Layers L to 3 are padding: K_ll = 1 and every other entry in their rows and columns
   is 0. Every entry of the lower triangle and the diagonal is converted to LF (real and imaginary parts separately), and
   sigma = LF of n.
5. **LDL.** K = L D L^H with L unit lower triangular, computed with W_ij = L_ij D_j:

   for j = 0 to 3:

   - t = K_jj, then for k = 0 to j-1: t = sub(t, remulc(L_jk, W_jk))
   - D_j = t if ge(t, sigma), else sigma (a pivot never falls below the noise, and a singular K stays defined)
   - r_j = recip(D_j)
   - for i = j+1 to 3: w = K_ij, then for k = 0 to j-1: w = csub(w, cmulc(L_ik, W_jk)); W_ij = w;
     L_ij = rmul(w, r_j)

6. **Inverse factor.** M = L^-1, unit lower triangular: for l = 0 to 2 and i = l+1 to 3: u = L_il, then for
   k = l+1 to i-1: u = cadd(u, cmul(L_ik, M_kl)); M_il = cneg(u).
7. **Post-MMSE SINR.** The diagonal of K^-1 is q_l = r_l, then for k = l+1 to 3: q_l = add(q_l, mul(abs2(M_kl), r_k)).
   For each layer l < L, 1 + SINR_l = 1 / (sigma * q_l), so the layer's capacity is
   cap_l = min(max(0, -log2(mul(sigma, q_l))), 2^22 - 1), in units of 2^-16 bit/s/Hz.
8. **Capacity.** The job's accumulator (27 bits, unsigned) sums cap_l over layers l < L (l ascending) and groups 0 to 7.
   The job's capacity is the accumulator >> 7, a 20-bit value in units of 2^-9 bit/s/Hz. It cannot overflow.

The step 4 scaling follows from W = V / sqrt(c): with K_true = W^H C W + sigma2 I = (B + n I) / c, the post-MMSE SINR
1 / (sigma2 [K_true^-1]_ll) - 1 equals 1 / (n [K^-1]_ll) - 1. Padding layers decouple from the real ones, so the real
layers' values are those of an L x L evaluation, and one schedule serves all ranks.

Codebook
--------

The precoders follow 3GPP TS 38.211, section 6.3.1.5 (transform precoding disabled). Entries are listed as the rows of
V, one row per antenna port, columns separated by spaces. The class gives the coherence: N non-coherent, P partially
coherent, F fully coherent. c is the scale class (W = V / sqrt(c)).

Two antenna ports, rank 1 (c = 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =========  =====
TPMI   V          class
=====  =========  =====
0      1; 0       N
1      0; 1       N
2      1; 1       F
3      1; -1      F
4      1; j       F
5      1; -j      F
=====  =========  =====

Two antenna ports, rank 2
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ================  =====  ===
TPMI   V                 class  c
=====  ================  =====  ===
0      1 0; 0 1          N      2
1      1 1; 1 -1         F      4
2      1 1; j -j         F      4
=====  ================  =====  ===

Four antenna ports, rank 1 (c = 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==================  =====
TPMI   V (ports 0 to 3)    class
=====  ==================  =====
0      1; 0; 0; 0          N
1      0; 1; 0; 0          N
2      0; 0; 1; 0          N
3      0; 0; 0; 1          N
4      1; 0; 1; 0          P
5      1; 0; -1; 0         P
6      1; 0; j; 0          P
7      1; 0; -j; 0         P
8      0; 1; 0; 1          P
9      0; 1; 0; -1         P
10     0; 1; 0; j          P
11     0; 1; 0; -j         P
12     1; 1; 1; 1          F
13     1; 1; j; j          F
14     1; 1; -1; -1        F
15     1; 1; -j; -j        F
16     1; j; 1; j          F
17     1; j; j; -1         F
18     1; j; -1; -j        F
19     1; j; -j; 1         F
20     1; -1; 1; -1        F
21     1; -1; j; -j        F
22     1; -1; -1; 1        F
23     1; -1; -j; j        F
24     1; -j; 1; -j        F
25     1; -j; j; 1         F
26     1; -j; -1; j        F
27     1; -j; -j; -1       F
=====  ==================  =====

Four antenna ports, rank 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==============================  =====  ===
TPMI   V                               class  c
=====  ==============================  =====  ===
0      1 0; 0 1; 0 0; 0 0              N      4
1      1 0; 0 0; 0 1; 0 0              N      4
2      1 0; 0 0; 0 0; 0 1              N      4
3      0 0; 1 0; 0 1; 0 0              N      4
4      0 0; 1 0; 0 0; 0 1              N      4
5      0 0; 0 0; 1 0; 0 1              N      4
6      1 0; 0 1; 1 0; 0 -j             P      4
7      1 0; 0 1; 1 0; 0 j              P      4
8      1 0; 0 1; -j 0; 0 1             P      4
9      1 0; 0 1; -j 0; 0 -1            P      4
10     1 0; 0 1; -1 0; 0 -j            P      4
11     1 0; 0 1; -1 0; 0 j             P      4
12     1 0; 0 1; j 0; 0 1              P      4
13     1 0; 0 1; j 0; 0 -1             P      4
14     1 1; 1 1; 1 -1; 1 -1            F      8
15     1 1; 1 1; j -j; j -j            F      8
16     1 1; j j; 1 -1; j -j            F      8
17     1 1; j j; j -j; -1 1            F      8
18     1 1; -1 -1; 1 -1; -1 1          F      8
19     1 1; -1 -1; j -j; -j j          F      8
20     1 1; -j -j; 1 -1; -j j          F      8
21     1 1; -j -j; j -j; 1 -1          F      8
=====  ==============================  =====  ===

Four antenna ports, rank 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ====================================  =====  ===
TPMI   V                                     class  c
=====  ====================================  =====  ===
0      1 0 0; 0 1 0; 0 0 1; 0 0 0            N      4
1      1 0 0; 0 1 0; 1 0 0; 0 0 1            P      4
2      1 0 0; 0 1 0; -1 0 0; 0 0 1           P      4
3      1 1 1; 1 -1 1; 1 1 -1; 1 -1 -1        F      12
4      1 1 1; 1 -1 1; j j -j; j -j -j        F      12
5      1 1 1; -1 1 -1; 1 1 -1; -1 1 1        F      12
6      1 1 1; -1 1 -1; j j -j; -j j j        F      12
=====  ====================================  =====  ===

Four antenna ports, rank 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==============================================  =====  ===
TPMI   V                                               class  c
=====  ==============================================  =====  ===
0      1 0 0 0; 0 1 0 0; 0 0 1 0; 0 0 0 1              N      4
1      1 1 0 0; 0 0 1 1; 1 -1 0 0; 0 0 1 -1            P      8
2      1 1 0 0; 0 0 1 1; j -j 0 0; 0 0 j -j            P      8
3      1 1 1 1; 1 -1 1 -1; 1 1 -1 -1; 1 -1 -1 1        F      16
4      1 1 1 1; 1 -1 1 -1; j j -j -j; j -j -j j        F      16
=====  ==============================================  =====  ===

Allowed set
~~~~~~~~~~~

A precoder is allowed when its rank is at most sch_req_max_rank + 1 and, from release 1.1, at most RANK_LIMIT + 1
(and at most 2 on a two-port resource), and its class is within both the UE's coherence and the codebook subset: with N = 0, P = 1, F = 2, class <= min(coherence,
subset). A two-port resource has no partially coherent entries, so its coherent entries need a minimum of 2.

Capacity store words
~~~~~~~~~~~~~~~~~~~~

Job (r, L, TPMI) has word index r * 62 + base(L) + TPMI, with base = 0, 28, 50, 57 for ranks 1 to 4. A two-port
resource uses words r * 62 + 0 to 5 (rank 1) and r * 62 + 28 to 30 (rank 2). A word holds the valid bit in [31] and
the capacity in [19:0], other bits 0. Every search writes words 0 to 247, the valid bit set only for allowed jobs of
resources that exist. An invalid word is written as 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - unit
     - module
     - contents
   * - channel ingest
     - ch_ingest
     - input registers, beat counter, framing and length check, noise registers (32 x 16 bits), ch_ready
   * - channel store
     - chan_store
     - 16 x fakeram7_128x64 behind ``sram_128x64``, per-bank address and write registers, two-level bank mux, read
       register, unread-bank flags
   * - pass control
     - cov_pass
     - read order of the pass, waits on the loop and on covariance-store release
   * - alignment fit
     - align_fit
     - correlator, CORDIC, loop filter, sine and cosine table, derotator
   * - covariance engine
     - cov_engine
     - four complex MACs, 10 accumulators, rounding, noise insertion, write buffer
   * - covariance store
     - cov_store
     - 3 x fakeram7_128x64, write port, broadcast register
   * - candidate lanes
     - cand_lane x LANES
     - projection, regularization, LDL, inverse factor, SINR, log2, accumulation
   * - sequencer
     - search_seq
     - UE queue, pairing, codebook table, job dealer, broadcast control, covariance-store release, best tracking,
       rank-override scan
   * - capacity store
     - cap_store
     - 1 x fakeram7_256x32 behind ``sram_256x32``
   * - scheduler port
     - sched_port
     - pin registers, request queue, response register
   * - ring node
     - ring_node
     - packet pipeline, register file, configuration and status handshakes
   * - wrappers
     - clock_gate, reset_sync, sync_2ff
     - ICG with test enable, reset synchronizer, two-flop synchronizer

The top ``sunshiner_srs`` has one parameter, LANES, the number of candidate lanes, accepted from 2 to 8. Its default
is 2, and that is the configuration that is built: synthesis, layout and sign-off all run at LANES = 2. The plan's 6
lanes would have given about 220,000 cells against the planned 85,000, because a lane came out near 28,000 cells
rather than 8,000 (run synth-1).

Interfaces between units
~~~~~~~~~~~~~~~~~~~~~~~~

The covariance store, the lanes and the ring's configuration are shared between units. Their signals:

* **Covariance store write** (cov_engine to cov_store): wr_valid, wr_ready, wr_entry[8:0], wr_data[63:0]. A write is
  taken when wr_valid and wr_ready are high. wr_ready is low in a cycle with a broadcast read.
* **Covariance store broadcast** (search_seq to cov_store): rd_en, rd_addr[6:0]. The broadcast register bc_valid,
  bc_data[191:0] follows 2 cycles after the address is issued. Entry 3a + m of address a is in
  bc_data[64m+63:64m]. The sequencer carries the address alongside (bc_addr) through a register stage at the middle
  of the lane array, and every lane registers its input again.
* **Covariance-store release** (between search_seq and cov_pass): res_free[3:0] from the sequencer says that slot r
  may be written. cov_pass pulses res_start with res_index when it begins writing slot r (the slot is then busy) and
  res_done with res_index when all its 80 entries are written. The sequencer marks the slot written for the UE at the
  head of its queue, and frees it again once its last round has been broadcast, or at once when the head UE is
  dropped (once it is written).
* **UE hand-over** (ch_ingest to cov_pass and search_seq): ue_valid pulse with ue_tag[7:0] and ue_num_res[1:0] when a
  UE is complete. The pass returns store_free when it has read the whole store.
* **Job** (search_seq to each cand_lane, at the start of a round): job_valid, job_res[1:0], job_layers[1:0] (rank - 1),
  job_scale[2:0] (c: 0 for 2, 1 for 4, 2 for 8, 3 for 12, 4 for 16) and job_v[47:0], the 4 x 4 matrix V with entry
  (port i, layer l) in job_v[3(4l+i)+2 : 3(4l+i)] coded 0 for 0, 1 for +1, 2 for -1, 3 for +j, 4 for -j. Columns of
  layers at or above the rank are 0.
* **Lane broadcast input**: bc_valid, bc_addr[6:0], bc_data[191:0]. A lane takes the entries of its job's resource for
  groups 0 to 7 in order and starts a group once its 10 entries are in. Slots are at least 16 cycles apart.
* **Lane result**: res_valid for one cycle with res_capacity[19:0]. Results come back in job order.
* **Configuration** (ring_node to core): align_kp[3:0], align_ki[3:0], align_en, in core_clk, after the core's pull.
* **Status** (core to ring_node): the STATUS flags, the counters and the ALIGN registers, captured by the core on a
  rising snapshot request and held while it is high.

Pipelines
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - path
     - register stages
   * - channel-store read
     - issue register, address repeaters beside each group of four macros, macro, bank mux into the read register: 3
       cycles from issue to registered data, bank select included
   * - alignment recursion
     - correlation register, CORDIC iterations 0 to 3, 4 to 7, 8 to 11, phase detector and loop filter, sine and
       cosine table, derotator coefficients: at most 6 cycles
   * - covariance broadcast
     - issue register, macro, broadcast register, spine register at the middle of the lane array, lane input register
   * - scheduler input
     - pin into a flop
   * - scheduler output
     - flop to the pin, through one buffer

Sizes and margins
-----------------

**Channel store.** 4 resources x 8 groups x 32 receive ports x 4 transmit ports x 32 bits = 131,072 bits, 16 macros of
128 x 64.

**Covariance store.** 4 resources x 8 groups x 10 entries = 320 entries of 64 bits, 107 words in each of three
macros.

**Capacity store.** 4 x 62 = 248 words of the 256 x 32 macro.

**Search time.** A four-resource, four-port UE with the full codebook and max rank 4 has 248 jobs, which take
ceil(248 / LANES) rounds of 128 cycles plus the fill (pairing, the first broadcast, the lane latency of the last group
and the answer). The limit is 33,400 lane-cycles, search cycles times LANES, for the search alone, and from 2 to 6
lanes for the interval between responses in a stream (section Streaming). The room left for the fill is the limit over
LANES less the rounds.

.. list-table::
   :header-rows: 1

   * - LANES
     - rounds
     - cycles of the rounds
     - limit / LANES
     - room for the fill
     - measured
   * - 2 (built)
     - 124
     - 15,872
     - 16,700
     - 828
     - search 15,966 cycles (fill 94), 31,932 lane-cycles; stream interval 15,964 cycles, 31,928 lane-cycles
       (runs signoff-3 to signoff-5 and release-1, bench workload)
   * - 6 (planned, estimate)
     - 42
     - 5,376
     - 5,566
     - 190
     - not built
   * - 7 (estimate)
     - 36
     - 4,608
     - 4,771
     - 163
     - not built
   * - 8 (estimate)
     - 31
     - 3,968
     - 4,175
     - 207
     - not built

The lane latency of a group is held to 150 cycles. At 2 lanes the whole fill measured 94 cycles, well inside its
room of 828. Only LANES = 2 has been built and measured, so the rows for 6 to 8 lanes are estimates from the round
count, and whether the fill stays within the 163 cycles of the tightest case, 7 lanes, has not been checked.

**Pass time.** One beat every three cycles gives 768 cycles per resource. Between groups the pass waits for the
accumulators to drain and for the loop's next phase, about 24 cycles, so a resource takes about 960 cycles and four
resources about 3,850. It overlaps the previous search and is paced by the covariance-store release. With the ingest
in front of it, it sets the stream interval at 7 and 8 lanes (section Streaming).

**Ingest.** 1,024 beats at one beat a cycle.

RTL freeze
----------

The RTL is frozen at commit 0549fd7, the last RTL change, which built the reset synchronizer's scan bypass from kit
cells. The first whole sign-off run on the routed block (signoff-1 in runs/) found no further fault in the RTL:
gate-level simulation, the RTL-to-netlist check, equivalence and crossings passed. From here on an RTL change needs
a reason from a sign-off report, a review finding or a failing test, given in its commit message and recorded in
runs/. The die outline of the frozen design (241.1 x 150.7 um) is the one that 63% utilization gave, and it is kept.

Release 3.0: the stores on the 256x32 shape
--------------------------------------------

The memory release of the SoC's next revision withdraws the 128x64 single-port shape as well as the 256x64, so
release 3.0 keeps the 1.1 function and builds both stores from the 256x32 macro alone. Every cycle count of this
specification stands, the channel-store read at 3 cycles from address issue to registered data included. Ingest, pass
control, the engine, the sequencer and the lanes are unchanged. They still name a half bank {resource, group[2]} and
a word {group[1:0], receive port}, and the top joins the two into the store's bank and word. The units table, the
pipelines and the sizes above describe releases 1.0 to 2.1, and this section replaces their rows for the two stores.

Channel store in 3.0
~~~~~~~~~~~~~~~~~~~~

The store has four banks, one for each resource, and each bank is four macros wide. Macro ``4b + t`` holds the 32
bits of transmit port t (beat bits 32t + 31 to 32t) of bank b. A bank's word is {group, receive port}, so all 256
words of every macro are used.

.. list-table::
   :header-rows: 1

   * - field
     - 2.0 (128x64)
     - 3.0 (256x32)
   * - bank
     - {resource, group[2]}, 8 banks
     - resource, 4 banks
   * - word
     - {group[1:0], receive port}, 7 bits
     - {group, receive port}, 8 bits
   * - macros of a bank
     - 2, the low and high 64 bits
     - 4, one for each transmit port
   * - write of a beat
     - 64 bits to each of 2 macros
     - 32 bits to each of 4 macros
   * - read mux
     - 1,024 bits, 4:1 in each pair of columns and 2:1 at the read register
     - 512 bits, 4:1 at the read register

**Write.** The ingest's store register presents wr_en, the bank, the word and the beat. In that cycle the bank's
address register takes the word and the shared write-data register takes the beat. The four macros of the bank
write at the next edge, each its transmit port's 32 bits.

**Read.** The pass issues a read with rd_en, the bank and the word. The issue register takes them, the bank's address
register takes the word one cycle later, the bank's four macros are read at the next edge, and a registered one-hot
select steers the 4:1 AND-OR mux into the read register. rd_valid and rd_data follow the issue register by 3 cycles
(rd_en by 4). For resource 0 the pass reads one beat every 3 cycles. For a later resource it reads the reference beat
(bank 0) and then the resource beat (bank k) of the same group and receive port in consecutive cycles, which never
meet in one bank.

**Reads against writes.** A read that the issue register holds in cycle t and a write presented in cycle t meet at
one macro edge and must not name the same bank. The ingest takes a new UE only after the pass has read the whole
store (store_free), so a pass never reads a bank while the ingest writes it.

**Half banks.** The pass releases a half bank {resource, group[2]} after its last read, and each half bank has an
unread flag that its last word (word 127 or 255 of the bank) sets and its release clears. A write into a half bank
whose flag is set is an error that the store's assertion reports. Reset clears every flag.

**Collisions inside the stores.** None of these arises in the block, but the unit testbenches hold the stores to
them. A channel-store read and a write of the same word presented at the same macro edge return the new data (and
break the store's assertion). A release and a last-word write of one half bank in the same cycle leave its flag set.
A covariance broadcast issued in the cycle after a write was taken returns the new entry. In test mode the macros
are not enabled, so a write is lost and a read returns the macro's held output, while rd_valid and bc_valid keep
their timing.

Covariance store in 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The store keeps three banks, so a broadcast still reads three entries a cycle. Each bank is two macros: macro ``2w``
holds the low 32 bits of bank w's entries and macro ``2w + 1`` the high 32 bits. Entry e is in bank e mod 3 at word e
div 3, as in 2.0, so 107 of the 256 words of each macro are used. A write goes to both macros of its bank. A broadcast
reads the same word of all six macros into the 192-bit broadcast register, with entry 3a + m of word a in
bc_data[64m+63:64m].

A group's 10 entries (entry 80 r + 10 g to 80 r + 10 g + 9 of resource r and group g) lie in four consecutive words,
split 3, 3, 3 and 1, or 2, 3, 3 and 2, or 1, 3, 3 and 3 by where the group starts. They take four broadcast reads, so
a slot of 16 cycles that broadcasts four resources uses every cycle. With two banks a group would take five reads and
a slot 20, so the store keeps three banks.

Read paths in 3.0
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - path
     - register stages
     - cycles
   * - channel-store read
     - issue register, address register of the bank beside its macros, macro, 4:1 bank mux into the read register
     - 3 from issue to registered data, bank select included
   * - covariance broadcast
     - issue register, six macros, broadcast register, spine register at the middle of the lane array, lane input
       register
     - 2 from issue to the broadcast register, as in 2.0
   * - capacity store
     - request register, macro, read register
     - 2, unchanged

Sizes in 3.0
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - store
     - bits
     - macros
     - words used
   * - channel
     - 4 x 8 x 32 x 4 x 32 = 131,072
     - 16 x 256x32 (4 banks of 4)
     - 256 of 256
   * - covariance
     - 320 x 64 = 20,480
     - 6 x 256x32 (3 banks of 2)
     - 107 of 256
   * - capacity
     - 248 x 32 = 7,936
     - 1 x 256x32
     - 248 of 256

The 23 macros take 23 x 351.1 = 8,075.8 um2 against 7,213.0 um2 for 2.0's 20.

Macro map of 3.0
~~~~~~~~~~~~~~~~

Instance names are those of the flat netlist. The place and orientation of each macro on the 3.0 layout are in the
document Macro map of release 3.0, which is generated from the final DEF and named in the integration notes.

.. list-table::
   :header-rows: 1

   * - store
     - instance
     - bank
     - bits
   * - channel
     - ``u_chan_store.g_macro[4b + t].u_sram.u_macro`` (b, t = 0 to 3)
     - b (resource b)
     - beat bits 32t + 31 to 32t (transmit port t), word {group, receive port}
   * - covariance
     - ``u_cov_store.g_macro[2w].u_sram.u_macro`` (w = 0 to 2)
     - w (entries e with e mod 3 = w)
     - entry bits 31 to 0, word e div 3
   * - covariance
     - ``u_cov_store.g_macro[2w + 1].u_sram.u_macro`` (w = 0 to 2)
     - w
     - entry bits 63 to 32, word e div 3
   * - capacity
     - ``u_cap_store.u_sram.u_macro``
     - none
     - word r * 62 + base(L) + TPMI, as in 2.0
