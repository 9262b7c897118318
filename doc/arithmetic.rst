Update and scan arithmetic
==========================

Every gate keeps a scaled inverse covariance Q. Pulse n of a dwell updates it with the
gate's sample x and the pulse scalar d_n:

    k = Q x,  alpha = x^H k,  g = 1 / (d_n + alpha),  Q <- Q - g k k^H

Every dwell starts from Q = I, and after the last pulse (n = L-1) the Capon power of
steering vector s is P = d_(L-1) / (s^H Q s). This section fixes the number formats and
every rounding step bit for bit. The reference model implements exactly this, and the
RTL matches it in every state bit and every power bit.

We write floor(v) and ceil(v) for the usual integer roundings, round(v) = floor(v + 1/2),
and v >> n for an arithmetic right shift (floor).

Formats
-------

==================  =====================================================================
Quantity            Format
==================  =====================================================================
sample channel x_j  I and Q, 12-bit two's complement each
diagonal D_i        16-bit two's complement, kept in 1 .. 32767
off-diagonal O_ij   i < j, {im[15:0], re[15:0]} two's complement
block exponent e    5 bits unsigned, 0 .. 31, one per gate
stored matrix M     Q = M * 2^-(14+e), Hermitian, M_ji = conj(O_ij)
scalar float        24 bits {E[7:0], m[15:0]}, value m * 2^E, E two's complement,
                    m normalised to 2^15 .. 2^16-1
steering element    {im[15:0], re[15:0]} two's complement, 1.0 = 16384
forgetting factor   lambda, 16 bits unsigned, 1.0 = 32768, legal 16384 .. 32768
loading level       delta, 32 bits unsigned, (sample LSB)^2, legal 1 .. 2^32-1
power               IEEE-754 binary32, positive and normal, low 7 fraction bits zero
==================  =====================================================================

The identity is D_i = 16384, O_ij = 0, e = 0. The interface specification (section
State layout) gives the order of a gate's 1,024 state bits. The exponent is not part of
these bits.

Pulse scalar
------------

d_n = delta * lambda^(n+1) is carried as a scalar float and formed by truncation, so the
configuration unit needs one 16 x 16 multiply per pulse.

* delta is truncated to the float: with p the position of its leading one, m = the 16 bits
  from p downwards (zero-filled below bit 0) and E = p - 15.
* Multiplying (m, E) by lambda gives the product m * lambda. If its bit 30 is set the
  result is (product >> 15, E), else (product >> 14, E - 1).
* d_0 = delta * lambda and d_(n+1) = d_n * lambda, both by this rule.

E stays within -79 .. 16, since delta = 1 with lambda = 0.5 over 64 pulses ends at
(32768, -79).

Update
------

The steps below use integers only. Each is exact unless a rounding is named.

1. k = M x, complex and exact. Every part is below 2^30 in magnitude.
2. The shift sk is the smallest s >= 0 for which every part of k >> s fits 16-bit two's
   complement, and k_hat = k >> sk (floor, per part). sk is at most 15.
3. alpha = sum_i (Re x_i Re k_hat_i + Im x_i Im k_hat_i), exact. A negative alpha is set
   to zero (the clamp). The spread X = sum_i (abs(Re x_i) + abs(Im x_i)) is added:
   alpha' = max(alpha, 0) + X.
4. The denominator is d * 2^(14+e) + alpha' * 2^sk, summed exactly and rounded up to a
   scalar float (m_D, E_D). When rounding up carries the mantissa to 2^16, it becomes
   2^15 with E_D + 1.
5. The reciprocal is r = min(floor(2^30 / m_D), 32767), so r lies in 16384 .. 32767.
6. k'_i = round(k_hat_i * r / 2^15), per part. The parts fit 16 bits.
7. For i <= j the product P_ij = k'_i conj(k_hat_j) is exact. On the diagonal only the real
   part is used, P_ii = Re k'_i Re k_hat_i + Im k'_i Im k_hat_i, which is never negative.
   The update term in units of the old LSB is P_ij * 2^sh with sh = 2 sk - 15 - E_D.
8. The bias B is added to every diagonal entry in units of the old LSB (see below).
9. The exponent step s is chosen from the new diagonal, then the diagonal and the
   off-diagonal entries are rounded at the new exponent e + s.

Exponent and rounding
~~~~~~~~~~~~~~~~~~~~~

The new diagonal before rounding is D'_i = D_i + B - P_ii * 2^sh. The step s is the largest
value in 0 .. min(12, 31 - e) with ceil(D'_i * 2^s) <= 32767 for every i. Only left
shifts are needed in normal operation, because Q does not grow within a dwell, so e only
rises.

The bias can carry a diagonal entry just past 32767. Then s = -1 (the state is halved and
e drops by one), and the rounding part of B becomes 10 instead of 5 because the new LSB is
twice the old one. At e = 0 this case cannot arise, since there Q <= I bounds every
diagonal entry by 16384 plus the biases of one dwell. The model counts it, and the RTL
then saturates the entry at 32767.

The new entries are

* D_i = ceil(D'_i * 2^s), never below B * 2^s, so the lower limit of 1 is kept without a
  clamp,
* O_ij = round(O_ij * 2^s - P_ij * 2^(sh+s)), per part, saturated to 16 bits,
* e = e + s.

The RTL forms D'_i with 13 fraction bits, D''_i = (D_i + B) * 2^13 - floor(P_ii *
2^(sh+13)), and takes D_i = ceil(D''_i / 2^(13-s)). This is the same value, because nested
floors of a power-of-two division collapse into one.

Off-diagonal saturation cannot occur while the stored matrix is positive definite, because
then abs(O_ij) < sqrt(D_i D_j) <= 32767 minus the margin that B leaves. The model counts it
if it does.

Bias
~~~~

The bias keeps the stored matrix positive definite whatever the data. It is the sum of a
rounding part and a product part:

    B = 5 + ceil(17 * (S + 8 a_max) * 2^(sh-3))

with a_i = abs(Re k_hat_i) + abs(Im k_hat_i), S = sum_i a_i and a_max = max_i a_i. When k is
zero (a zero sample, say), the update is exact and B = 0, so a zero sample leaves the state
unchanged.

The derivation compares the computed matrix with the exact rank-one update M* of the
stored M, which is positive definite whenever M is. Write k = 2^sk (k_hat + delta) with
every part of delta in [0, 1), k' = rho k_hat + eta with rho = r / 2^15 < 1 and every part
of eta within +-1/2, and g for the exact 1 / (d * 2^(14+e) + x^H k).

* Step 3 gives alpha' * 2^sk >= x^H k, because the dropped parts of k contribute at most X.
  With the upward rounding of step 4 and the downward reciprocal of step 5, the computed g
  is never larger than the exact one. The difference contributes (g - g_c) k k^H, which is
  positive semidefinite and only helps.
* Expanding g_c k_hat k_hat^H against g_c k k^H leaves rho 2^sh (k_hat delta^H + delta
  k_hat^H) plus rho 2^sh delta delta^H, and the second term is again positive semidefinite.
* The rounding of k' leaves 2^sh H, where H holds eta_i conj(k_hat_j) above the diagonal
  and its conjugate below.

By Gershgorin, the remaining error F = rho (k_hat delta^H + delta k_hat^H) - H has row sums
at most

    sqrt(2) (8 abs(k_hat_i) + sum_j abs(k_hat_j)) + (sqrt(2)/2) (sum_j abs(k_hat_j) + 8 abs(k_hat_i))

which is below (3 sqrt(2) / 2) (S + 8 a_max), and 17/8 >= 3 sqrt(2) / 2. A diagonal of
that size dominates F, so B I + 2^sh F is positive semidefinite.

The final rounding adds an error matrix with a diagonal in [0, 1) new LSB (rounding up)
and seven off-diagonal entries per row of at most sqrt(2)/2 new LSB each, 4.95 new LSB in
all. A new LSB is at most one old LSB for s >= 0, hence the 5, and two old LSB for s = -1,
hence the 10.

Every term is either positive semidefinite or dominated by its share of B, so the stored
matrix after the update is at least M* and positive definite. Two consequences follow and
are checked by the model's tests:

* alpha of the next update, computed on a positive definite M, is negative only through
  the floor of step 2, which X covers. The clamp has never acted in the tests.
* The update map is monotone, so by induction the stored Q is never below the exact Q of
  the same samples and scalars. The scan therefore never reports a power above the exact
  Capon power, apart from the scan's own rounding (2^-8 at most in the tests).

The cost of the bias is accuracy. In steady state B is 6 to about 30 old LSB a pulse
(the more the update removes, the larger it is), against a largest diagonal of 2^14 to
2^15, and it acts like extra loading on Q. Without it, the 16-bit state would resolve
about 8 to 10 dB more between a strong source and the background.

Example: exponent jump
~~~~~~~~~~~~~~~~~~~~~~

Take delta = 4, lambda = 1 and pulses that each excite one channel with x = (1448, 1448),
so abs(x)^2 / d = 2^20. Pulses 0 to 6 excite channels 0 to 6 and drive their diagonals
from 16384 to about 20 LSB plus the biases, while D_7 stays near 16500. Pulse 7 excites
channel 7, the largest diagonal falls to about 170 LSB and the exponent rises by 7. The
bias of that pulse is 19 old LSB, so the new D_7 is 2689 at e = 7 instead of the exact
0.016 old LSB, which the plain rounding would have made negative. Further pulses on
channel 7 shrink D_7 to 8 LSB and keep the matrix positive definite.

Scan
----

After the last update of the dwell, each of the 16 steering vectors s is evaluated on the
gate's final M and e.

1. y = M s, complex and exact. Every part is below 2^35 in magnitude.
2. sy is the smallest shift for which every part of y >> sy fits 16-bit two's complement,
   and y_hat = y >> sy.
3. q = sum_i (Re s_i Re y_hat_i + Im s_i Im y_hat_i), exact. A q below 1 is set to 1 (the
   floor).
4. q is normalised to 16 bits by truncation: with w its bit width, E_q = w - 16 and
   m_q = q >> E_q (a left shift when E_q is negative).
5. r = min(floor(2^30 / m_q), 32767), the same reciprocal as in the update.
6. The product p = m * r of the last pulse's mantissa m = m_(L-1) and r lies in
   2^29 .. 2^31-1. With w_p its bit width, the power is

       P = (p >> (w_p - 17)) * 2^(w_p - 17 + E_(L-1) + 12 + e - E_q - sy)

   which follows from P = d_(L-1) * 2^28 * 2^(14+e) / (s^H M s), the 2^28 being the scale
   of the two steering factors.

The binary32 word has sign 0, biased exponent w_p + 138 + E_(L-1) + e - E_q - sy, and the
16 bits below the leading one of p in fraction bits 22:7. Fraction bits 6:0 are zero.
Every step truncates, so the result is rounded toward zero.

Output range
~~~~~~~~~~~~

The unbiased exponent w_p + 11 + E_(L-1) + e - E_q - sy lies within -78 .. 104 for every
legal input, so every power is a normal number between 2^-78 and 2^105 (sample LSB)^2 and
no limiting is needed.

Within one gate the state sets the useful range. The largest diagonal of M sits within
2^14 .. 2^15, and the bias of the last pulses holds the smallest eigenvalue of M at several
LSB. A source much stronger than the background is therefore reported low, and the
background near it is reported low too, because the residual of the source in Q inflates
alpha on later pulses. The tests of the model hold the following figures, with the
reference computed in double precision on the same d_n:

=====================================  ==========================================
Condition                              Result
=====================================  ==========================================
every vector, every dwell tested       P <= (1 + 2^-8) P_ref
source exactly on one of 16 vectors    peak at the source vector, background
of an eight-element half-wavelength    within 4.5 dB below P_ref (all vectors two
array (sin theta uniform from -0.9     or more positions from the source), and
to 0.9), amplitude 500, 1000 or 2000   at lambda 0.9375 with 64 pulses within
LSB per channel with a random phase    6.5 dB in 99.99 % of dwells
per pulse, noise 45 LSB rms complex
(45/sqrt(2) per part), delta =
10 * 45^2, lambda 1 or 0.9375, 16 or
64 pulses
random dwells, no source               within 4.5 dB below P_ref
=====================================  ==========================================

The wider bound at lambda = 0.9375 over 64 pulses comes from d_n, which falls by 2^-6, so
the biases of many pulses add up. There the background of about one dwell in five at
amplitude 2000 falls more than 4.5 dB below P_ref, and the tail of the shortfall has no
hard end, so the bound is given as a share of dwells. ``model/background_spread.py --lam
30720 --pulses 64 --seed 6`` gave, at amplitude 2000 over 300,000 dwells, one dwell over
6.5 dB and a worst of 6.72 dB, and at amplitudes 500 and 1000 over 100,000 dwells each a
worst of 2.57 and 3.75 dB. It gave at most 3.38 dB in every other case over 2,000 dwells
each.

Update timing
-------------

The engine accepts the first beat of a gate at most once every 128/LANES cycles, 32 at
the four lanes that the state words are laid out for. Every gate of a pulse is updated
in order. A read of a word of a gate's state waits until the previous update of that gate
has requested its write of the word, so with one or two gates the interval is set by
this same-gate loop instead.

The interval and the same-gate loop below are clk_core cycles from the engine's unit
bench with beats offered back to back and the output always ready (``make unit-engine``,
modes ``workload``, ``single`` and ``pair``). The same-gate loop is the spacing of a
gate's first beats on consecutive pulses, divided by the gate count, so it is the update
interval with one or two gates. The top-level bench measures it at the input port over
eight pulses (interface specification, section Cycle counts), where the input FIFO takes
up to two pulses ahead of the engine, and gives 42 and 32 for release 2.0 (48 and 32 for
release 1.1).

The latency is measured on the whole block by ``make latency`` and defined as in the
interface specification (section Cycle counts): from the cycle in which the third beat of
a gate leaves the input FIFO, with the engine idle, to the final state write of that
gate. A state write is the cycle in which the macros that hold the gate show enable and
write for one of its words, and the macro writes at the clk_core edge that ends it. An
update makes 16 such writes (four words in each of the four banks), and the last of them
ends the count. The bank's command registers put the engine's write request on the macro
pins one cycle later, so the figure that the unit bench prints in mode ``latency``, which
runs from the engine's take of the third beat to its request for word 3, is not this one.
Both release columns were taken with the same bench on each release's own RTL, and the
present RTL gives the same figure as release 2.0.

==============================  ===========  ===========
Figure                          Release 1.1  Release 2.0
==============================  ===========  ===========
steady interval                 32           32
latency                         54           54
same-gate loop, one gate        56           49
same-gate loop, two gates       32           32
==============================  ===========  ===========

On the last pulse of a dwell each gate is scanned after its update, and the scan holds
the gate's context for its 16 vectors (18 lane cycles a vector). A 16-pulse dwell of 48
gates then takes 38,538 cycles in the engine's unit bench from its first beat to the
last power beat leaving the scan.
