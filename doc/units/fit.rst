Fit
---

bethel_fit refreshes the two-column signal subspace U from the published factor R by one orthogonal-iteration step, V = R^H (R U), orthonormalizes V by Gram-Schmidt and scores steering vectors around the two tracked table indices. It owns the published factor SRAM (64x64) and the two angle-table SRAMs (256x64). All arithmetic runs through one 24x17 complex multiply-accumulate (bethel_fit_mac) in integers, and the reciprocal square root (bethel_fit_rsqrt), the divider (bethel_fit_divider) and the candidate selection (bethel_fit_scorer) are sequential. The schedule is fixed, so seeding and a fit take the same number of cycles whatever the data. The Python model model/fit.py is bit-exact with the RTL.

Cycle numbers in this section count ck_core cycles. For a fit, cycle 0 is the cycle in which fit_start is high. For seeding, cycle 0 is the cycle in which start is high (timer 0).

Ports
~~~~~

.. list-table:: bethel_fit ports
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1
     - ck_core and the core reset
   * - scan_en
     - in
     - 1
     - test enable of both clock gates
   * - active, start, fit_start
     - in
     - 1
     - core control state and events
   * - weight0, weight1
     - in
     - 16
     - unsigned score weights, 0x8000 = 1.0
   * - index0, index1
     - in
     - 7
     - table indices loaded into the tracks by seeding
   * - publish_write, publish_addr, publish_data
     - in
     - 1, 6, 64
     - write of the published factor, {16'b0, real[23:0], imag[23:0]}
   * - publish_done
     - in
     - 1
     - end of a publication
   * - table_write, table_addr, table_data
     - in
     - 1, 11, 32
     - table write, angle tables when table_addr[10] = 1
   * - fit_done
     - out
     - 1
     - one-cycle pulse when angle0, angle1 and flags change
   * - angle0, angle1
     - out
     - 16
     - track angles, held until the next fit_done
   * - flags
     - out
     - 4
     - fit flags, held until the next fit_done
   * - busy
     - out
     - 1
     - high from the cycle after start or fit_start until the work is done

Clock gates
~~~~~~~~~~~

The fit has two gates, each with an enable register on the ungated clock. The core gate clocks the sequencer, the datapath and the two angle-table SRAMs. The factor gate clocks the published factor SRAM, its input registers and its read register.

.. list-table:: Gate enables, registered on the ungated clock
   :header-rows: 1
   :widths: 20 80

   * - gate
     - enable in the next cycle
   * - core
     - active and (start, fit_start, their one-cycle delayed copies, or the sequencer busy), or an angle-table write in this or the previous cycle
   * - factor
     - active

start and fit_start are delayed by one ungated register each, and the sequencer takes them in the following cycle, which is the first cycle with the core gate open. A table write is taken one cycle after table_write from table_addr and table_data, which the table receiver holds until its next transfer, and the SRAM writes it on the edge after that. Publication writes arrive while the core gate is usually closed, so the factor SRAM has its own gate that is open whenever the instance is active. A publication write is captured in the cycle of publish_write and has priority over the fit's own factor accesses.

Memories
~~~~~~~~

The published factor holds entry (i, j), j >= i, at address i*8 - i(i-1)/2 + (j - i), 0 to 35, as {16'b0, real[23:0], imag[23:0]}. Addresses 36 to 63 are not used. The diagonal is real, and the fit uses whatever is stored in its imaginary part.

.. list-table:: Angle tables, steering vector a(p) for p = 0 to 127
   :header-rows: 1
   :widths: 20 20 60

   * - SRAM
     - word
     - content
   * - table A
     - 2p
     - {a0.I, a0.Q, a1.I, a1.Q}, a0.I in [63:48]
   * - table A
     - 2p+1
     - {a2.I, a2.Q, a3.I, a3.Q}
   * - table B
     - 2p
     - {a4.I, a4.Q, a5.I, a5.Q}
   * - table B
     - 2p+1
     - {a6.I, a6.Q, a7.I, a7.Q}

Every element is a 16-bit signed fraction (value times 2^15). A table write with table_addr[10] = 1 selects table B with table_addr[9], word table_addr[8:1], and the upper half ([63:32]) when table_addr[0] = 1, the lower half otherwise. It writes table_data into that half under the SRAM's bit mask. A table write has priority over the fit's own table reads. The ring accepts table writes only while the core is idle, so the two never meet.

.. list-table:: SRAM accesses
   :header-rows: 1
   :widths: 30 70

   * - access
     - cycles of the SRAM edge
   * - factor clear after start
     - 2 to 37, writes of zero to addresses 0 to 35
   * - factor reads of a fit
     - 2 to 186 after fit_start, inside the window from fit_start to fit_start+379
   * - table reads of seeding
     - 2 to 5 after start
   * - table reads of a fit
     - 333 to 671 after fit_start

Every SRAM's read data goes straight into a register that loads on every edge of its gate. Address, data, enable and write come from registers.

Arithmetic
~~~~~~~~~~

The multiply-accumulate takes a complex operand A with 24-bit parts and a complex operand B with 17-bit parts, optionally conjugated. The products are exact. An accumulation of one or more products starts from a preload plus 2^(s-1) and ends with a shift right by s, so the result is floor((preload + sum + 2^(s-1)) / 2^s), rounded half up, and is then saturated to the width of its destination. The accumulator has 46 bits, which holds every sum below without overflow.

The pipeline has an operand register, a product stage, an accumulate stage and a write-back stage, so a result written by an operation issued in cycle t can be used by an operation issued in cycle t+4. The product stage writes the real part (two products) and the imaginary part (two products) each as 18 radix-4 Booth rows and one row of sign corrections, and reduces them by 3:2 compressors to a sum and a carry. The accumulate stage adds these, the sign-extension constant and the start value in one more compressor level and a single carry-propagate adder. Conjugates and the subtraction of the orthogonalization only change the signs of the Booth digits, so the accumulate stage always adds. The accumulator is held twice. The copy that feeds the next product is cleared in the cycle before the first product of an accumulation, which keeps the start-of-accumulation select out of the adder loop, and the other copy holds the result for the write-back. Every carry-propagate adder of the unit (bethel_fit_adder) is a Han-Carlson prefix adder written out gate by gate, since the mapper otherwise builds ripple chains. The write-back destination, including the test that drops a write to a held column, is decoded a cycle early into one write strobe per register, and the result is shifted and saturated from the accumulator with a one-hot shift select.

A column is eight complex 24-bit entries. Its exponent e is the number of leading zeros of the OR over all its parts of v (for v >= 0) or NOT v (for v < 0), taken over the 23 bits below the sign, so e is 0 to 22, and 23 for a column of zeros. Shifting every part left by e keeps it inside 24 bits and brings the largest to bit 22. The normalized 16-bit entry is (v << e) >> 8, an arithmetic shift. The factor exponent eR is taken the same way over all 72 parts of R, and R' = R << eR.

.. list-table:: Passes of a fit
   :header-rows: 1
   :widths: 20 34 10 10 26

   * - pass
     - products
     - s
     - result
     - binary point
   * - W = R' U
     - W(i,c) = sum over k >= i of R'(i,k) u(k,c)
     - 17
     - 24 bit
     - 21
   * - V = R'^H W'
     - V(j,c) = sum over i <= j of conj(R'(i,j)) W'(i,c)
     - 19
     - 24 bit
     - 19
   * - squared norm
     - N = sum of x(m) conj(x(m)), x normalized
     - 8
     - 35 bit
     - 30
   * - projection
     - d = sum of conj(u0(m)) y(m), y 16 bit
     - 17
     - 24 bit
     - 21
   * - orthogonalization
     - z(m) = y(m) 2^21 - d u0(m)
     - 15
     - 24 bit
     - 21
   * - scaling
     - u(m) = x(m) r
     - 16
     - 16 bit
     - 15
   * - candidate product
     - c = sum of conj(u(m)) a(m)
     - 17
     - 24 bit
     - 21
   * - squared magnitude
     - Re(c conj(c >> 8))
     - 15
     - 24 bit
     - 19
   * - score
     - Re((q0, q1) conj(w0, w1)) = w0 q0 + w1 q1
     - 8
     - 33 bit
     - 26

W' is W normalized per column by its exponent eW, and the Gram-Schmidt works on V normalized per column by its exponent eV. Factor entries and normalized entries enter port A shifted to 24 bits (a 16-bit x as x << 8), so every product has its binary point at 38.

Normalization
^^^^^^^^^^^^^

The scale of the factor does not reach the result, because R is normalized by eR before the iteration, W by eW and V by eV. A column of V normalized by eV equals R'^H R' u times 2^(eW + eV - 6), so its size relative to the largest factor entry is measured by the column scale eW + eV - 6 together with its squared norm. The same holds through the orthogonalization, whose result adds its own exponent minus 2.

Norm floor
^^^^^^^^^^

A column with normalized squared norm N and scale E is below floor F when N < 2^(30 + 2(E - F)), that is when its norm, referred back to the unnormalized column, is below 2^-F. Limits beyond 34 are always below the floor, and limits of 0 and less only catch N = 0.

.. list-table:: Floors
   :header-rows: 1
   :widths: 30 15 55

   * - test
     - F
     - scale E
   * - column 0 and candidate column 1 of a fit
     - 16
     - eW + eV - 6 (+ e(z) - 2 for column 1)
   * - column 0 and candidate column 1 of seeding
     - 4
     - e(a) - 2 (+ e(z) - 2 for column 1)
   * - parallel test of a column 1 candidate
     - 8
     - e(z) - 2

The fit floor of 16 holds a column whose eigenvalue lies more than 2^16 below the square of the largest factor entry, which includes every column of an empty factor. The parallel test holds a candidate whose part orthogonal to u0 is below 2^-8 of the candidate itself, which catches two columns that converge on the same direction and the equal seeds of p0 = p1.

Reciprocal square root
^^^^^^^^^^^^^^^^^^^^^^

For a squared norm N at binary point 30 the unit takes t = 0 when N >= 2^32, t = 1 when N >= 2^30 and t = 2 otherwise, and the 16-bit mantissa M = min((N << 2t) >> 18, 2^16 - 1), which saturates only at N = 2^34. S is the largest 16-bit integer with S^2 M <= 2^44, found one bit per cycle from bit 15 down. The recurrence keeps the remainder E = 2^44 - S^2 M and the terms G = 2^(k+1) S M and H = 2^(2k) M. Bit k is set when E - G - H >= 0, and then E becomes E - G - H and G becomes G/2 + H, otherwise G becomes G/2. H is divided by 4 every step, and every step is exact. The sum T = G + H of the next step is formed for both outcomes while the current bit is decided (G/2 + H + H/4 when it is set, G/2 + H/4 otherwise), so each step needs only the subtraction E - T before its decision. The result r = S << t is 1/sqrt(N / 2^30) at binary point 16. The unit takes 16 cycles and its result can be used 17 cycles after its start.

Gram-Schmidt
~~~~~~~~~~~~

Column 0 is normalized, its squared norm N0 is formed and tested against the floor. Below the floor, u0 keeps its previous value. Otherwise u0 = x0 r(N0).

Column 1 tries up to three candidates y in order and takes the first that is not below its floor. For each, the projection d = u0^H y and the orthogonal part z = y - d u0 are formed, z is normalized and its squared norm N tested.

.. list-table:: Column 1 candidates
   :header-rows: 1
   :widths: 15 45 40

   * - candidate
     - y
     - tests
   * - 1
     - V column 1 normalized (a(p1) normalized in seeding)
     - fit or seeding floor, parallel test
   * - 2, fits only
     - the previous u1
     - parallel test
   * - 3
     - e_m, with exactly 1.0 (2^15 at binary point 15) in entry m, m the entry of the new u0 with the smallest abs(I) + abs(Q), the lowest m on ties, with d = conj(u0(m)) << 6
     - none

Candidate 3 always passes, since the chosen entry has a squared magnitude of at most 1/4, so the squared norm of e_m - conj(u0(m)) u0 is at least 3/4. The chosen candidate gives u1 = z r(N). flags[2] is set when candidate 1 was held, whichever candidate was then taken. Candidate 1 is tested against u0 as it stands after column 0, the new value or the held one.

Seeding
~~~~~~~

After start the factor is cleared, U is set to (e_0, e_1) with 0x7FFF in the first entry, and the tracks take index0 and index1. a(index0) and a(index1) are read from the tables and stored as columns at binary point 21 (a << 6), and the Gram-Schmidt above runs with the seeding floor and without candidate 2. Column 0 of a table entry of zeros keeps e_0, and p0 = p1 reaches candidate 3. busy is low from cycle 124, before the first fit_start at timer 128.

Scoring
~~~~~~~

Each track t scores the candidates q = p_t - 4 to p_t + 4 in ascending order, where p_t is the track's index before the fit. A candidate outside 0 to 127 is skipped, and so is a candidate of track 1 within two steps of track 0's new index. The score is w0 abs(u0^H a(q))^2 + w1 abs(u1^H a(q))^2 with the formats of the arithmetic table, an unsigned 33-bit value. The best score wins. A tie with the current index keeps the current index, and among other equal scores the lowest index wins.

The peak's neighbours are the candidates q-1 and q+1 of the same window. The fraction is computed only when both were scored (inside the window, inside the table and not skipped), and it is 0 otherwise. If track 1 has no candidate left it keeps its index with fraction 0. flags[0] is set whenever the guard skipped an in-table candidate of track 1.

Interpolation
^^^^^^^^^^^^^

With the left, peak and right scores sl, s0 and sr, the curvature D = 2 s0 - sl - sr and the slope n = sr - sl give the vertex offset n / (2D) in table steps. The divider forms Q = floor((512 abs(n) + D) / (2D)) by restoring division with nine quotient bits (the trial subtraction of the next step is formed for both outcomes during each step), and the fraction is Q with the sign of n, in 1/512 of a step, rounded half away from zero. It is 0 when D <= 0. Since the peak is not below its neighbours, abs(n) <= D and the fraction lies between -256 and 256.

.. list-table:: Angle encoding
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - angle
     - (index * 512 + fraction) mod 2^16
   * - angle / 512
     - position in table steps, index 0 to 127
   * - example
     - index 40 with fraction -100 gives 0x4F9C, that is [15:9] = 39 and [8:0] = 412

A negative fraction therefore borrows from the index, so [15:9] can be one below the new track index. A peak at 0 or 127 has a missing neighbour, so the angle never wraps.

Flags
~~~~~

.. list-table:: flags
   :header-rows: 1
   :widths: 15 85

   * - bit
     - meaning
   * - 0
     - the track 1 guard skipped at least one in-table candidate
   * - 1
     - column 0 was below the floor and kept its previous value
   * - 2
     - candidate 1 of column 1 was below a floor, so u1 came from the previous u1 or from e_m
   * - 3
     - no publish_done since the previous fit_start (or since start), so the fit used the factor it used before

Schedule
~~~~~~~~

A fit takes 713 cycles: fit_done is high in cycle 713. The steps below give the cycle in which an operation is issued.

.. list-table:: Fit schedule, cycles after fit_start
   :header-rows: 1
   :widths: 25 75

   * - cycles
     - work
   * - 1 to 36
     - factor read requests for the exponent eR, taken in cycles 4 to 39
   * - 41 to 112
     - W pass, 72 operations, factor entry read 3 cycles ahead
   * - 117 to 188
     - V pass, 72 operations, result written in place of W, rows 7 down to 0
   * - 193 to 200
     - squared norm of column 0, root started in cycle 203, test in cycle 204
   * - 220 to 227
     - u0
   * - 228, 258, 278
     - column 1 candidates 1, 2 and 3 (projection, orthogonalization at +11, squared norm at +22, test at +33)
   * - 310
     - root of column 1, u1 in cycles 327 to 334
   * - 335 to 676
     - 18 scoring slots of 19 cycles, candidates of track 0 then track 1, the last weighted score in cycle 695
   * - 529, 700
     - track 0 and track 1 decided, divider started
   * - 713
     - fit_done

Each scoring slot issues the 16 products of one candidate and, between them, the squared magnitudes and the weighted sum that are still due for this and the previous candidate, so the score of a candidate is ready two slots after its own.

.. list-table:: Scoring slot, k = candidate of the slot
   :header-rows: 1
   :widths: 20 80

   * - position
     - operation
   * - 0 to 7
     - c0 of candidate k
   * - 8
     - squared magnitude of c1 of candidate k-1
   * - 9 to 16
     - c1 of candidate k
   * - 17
     - squared magnitude of c0 of candidate k
   * - 18
     - weighted score of candidate k-1

The angle tables are read twice a slot per word, table A at positions 6 and 8 and, for the next candidate, 16 and 18, table B at positions 1, 3, 10 and 12, so each read register holds the word while its two elements are used.

.. list-table:: Seeding schedule, cycles after start
   :header-rows: 1
   :widths: 25 75

   * - cycles
     - work
   * - 1 to 36
     - factor clear requests
   * - 1 to 4
     - table reads of a(index0) and a(index1), columns stored in cycles 4 to 7
   * - 9 to 16
     - squared norm of column 0
   * - 44, 64
     - column 1 candidates 1 and 3
   * - 113 to 120
     - u1, last write in cycle 123
   * - 124
     - busy low

Registers
~~~~~~~~~

.. list-table:: Main storage
   :header-rows: 1
   :widths: 30 15 55

   * - register
     - bits
     - content
   * - U
     - 512
     - subspace, 8 x 2 complex 16-bit entries
   * - X
     - 768
     - working columns, 8 x 2 complex 24-bit entries: W, then V in place, then the column 1 candidate
   * - multiply-accumulate
     - 534
     - operands, carry-save products, two accumulators
   * - angle-table and factor read registers
     - 176
     - loaded on every edge of their gate
   * - reciprocal square root, divider, scorer
     - 560
     - sequential units

Verification
~~~~~~~~~~~~

tests/fit/run.sh builds the unit testbench with Verilator and the kit's SRAM models and runs it on every case in tests/cases/fit/, which tests/fit/gen_cases.py writes from model/fit.py. The testbench loads the angle tables through the table port while idle, seeds, writes publications while the core gate is closed and runs fits at timer 128 of each period. It compares angle0, angle1 and flags after every fit, and U and both track indices after seeding and every fit, and it checks that seeding ends before timer 128, that fit_done is a single pulse, that busy covers the fit and that every fit takes the same number of cycles, within 760.

.. list-table:: Unit cases
   :header-rows: 1
   :widths: 25 75

   * - case
     - content
   * - empty_factor
     - fits on the cleared factor, with and without a publication: both columns held
   * - one_source
     - one source at index 40.3, track 1 on noise
   * - two_sources
     - sources at 40.3 and 66.7, a fit without publication, then moved sources
   * - weights
     - weights 0xFFFF and 0x1000
   * - table_ends
     - sources at the table ends, windows cut by the table edge
   * - same_seed
     - index0 = index1, seeding reaches candidate 3
   * - guard_empty
     - track 1 at index 0 with track 0 at 2, no candidate left
   * - guard_neighbour
     - track 1 peak next to a guarded candidate, fraction 0
   * - fallback
     - rank-one factor along the previous u1, column 1 reaches candidate 3
   * - floor_seed
     - a(41) is a(40) with 2048 added to the I part of entry 3; seeding from 40 and 41 holds candidate 1 with a squared norm in [2^29, 2^30) against a limit of 2^30
   * - floor_fit
     - one source in noise 10^-5 of its power; candidate 1 is held in every fit, by the parallel test in the first and by the fit floor in the second and third, with a squared norm in [2^30, 2^31) against a limit of 2^32

tb_mac checks bethel_fit_mac alone against 64-bit arithmetic for 20,000 operand pairs in accumulations of one to eight products, with the extreme values of both ports, all three conjugate modes and subtraction.

The steering vectors are those of an eight-beam uniform line, a_m(q) = 0.35 exp(j pi m (q - 64)/64), and the factors are Cholesky factors of source covariances. The testbench prints FIGURE fit_cycles 713 and FIGURE seed_cycles 124.
