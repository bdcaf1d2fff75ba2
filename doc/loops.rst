Correction loops of cpa_slice
=============================

The correction engine closes three loops around every carrier. The nuller loop drives the carrier's current at the SQUID input to zero by adjusting the nuller amplitude ``N``. The carrier phase loop holds the phase of that current at the timing unit's reference phase plus a set phase, by rotating the carrier amplitude ``C``. The delay loop measures the phase of the path from the nuller DAC to the ADC and keeps the comb's phase offset ``ALPHA`` and cable delay ``TAU`` on it, so that the nuller works in the right direction at every carrier frequency. The loops use different errors and run at different rates. The nuller and the phase loop act once per result of the carrier, and the delay loop once per pass.

This document defines the engine's arithmetic bit-exactly, its timing at the engine's ports, its memories and telemetry, the stable range of each gain, and the plant that closes the loops in the reference model and the testbench. Ports, frames, results and the register map are specified in *Interface of cpa_slice*.

Conventions
-----------

All values are two's complement integers unless marked unsigned. ``a >>> n`` is an arithmetic right shift, which rounds toward minus infinity. The following helpers are used throughout.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``rnd(v, n)``
     - ``v`` for ``n = 0``, otherwise ``(v + 2^(n-1)) >>> n`` (round half up)
   * - ``satW(v)``
     - ``v`` clamped to ``-2^(W-1)`` .. ``2^(W-1) - 1``
   * - ``wrap(v)``
     - ``v`` modulo ``2^16``, read as a signed value in ``-2^15`` .. ``2^15 - 1``
   * - ``maxabs(I, Q)``
     - ``max(|I|, |Q|)``

An angle is a 16-bit unsigned value with a full circle of ``2^16``. A complex value is a pair ``(I, Q)``, and a packed word holds ``I`` in bits 31:16 and ``Q`` in bits 15:0. ``conj(I, Q) = (I, -Q)``, and the product of two complex values is the exact complex product of the integers.

The three loop registers share one format: ``enable`` in bit 0, gain shift ``s`` in bits 7:4, and ``floor`` (unsigned) in bits 31:16. Their fields are written ``s_N`` and ``floor_N`` for ``NULLER_LOOP``, ``s_P`` and ``floor_P`` for ``PHASE_LOOP``, and ``s_D`` and ``floor_D`` for ``DELAY_LOOP``.

CORDIC
------

One pipelined CORDIC serves four operations per result. An operation is either a rotation of a vector ``(x, y)`` by an angle ``a``, or a vectoring of ``(x, y)`` that returns its magnitude and angle. Inputs are at most 24 bits signed, and outputs are 26 bits signed because a rotated vector can be longer than either input component.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ``X``, ``Y``, internal
     - 28 bits signed, the input shifted left by 2
   * - ``Z``, internal angle
     - 20 bits, full circle ``2^20``, read as signed
   * - ``ATAN[i]``, ``i = 0`` .. ``15``
     - 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5 (``round(2^20 atan(2^-i) / 2 pi)``)
   * - gain correction ``G``
     - 39797 (``round(2^16 / 1.6467602579)``)

Rotation by ``a`` starts from ``X = x << 2``, ``Y = y << 2`` and ``Z = a << 4``. If bits 15 and 14 of ``a`` differ, the vector is pre-rotated by half a turn: ``X = -X``, ``Y = -Y`` and ``Z = Z - 2^19`` (modulo ``2^20``). ``Z`` then lies within a quarter turn of zero. Iteration ``i`` (0 to 15) does:

* for ``Z >= 0``, ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - ATAN[i]``,
* for ``Z < 0``, ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + ATAN[i]``.

Vectoring starts from ``X = x << 2`` and ``Y = y << 2``. If ``X < 0`` the vector is pre-rotated, ``X = -X``, ``Y = -Y`` and ``Z = 2^19``, otherwise ``Z = 0``. Iteration ``i`` does:

* for ``Y < 0``, ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - ATAN[i]``,
* for ``Y >= 0``, ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + ATAN[i]``.

After the 16th iteration a rotation returns ``x_out = (X * G + 2^17) >>> 18`` and ``y_out = (Y * G + 2^17) >>> 18``. A vectoring returns the magnitude ``(X * G + 2^17) >>> 18``, which is never negative, and the angle ``(Z + 8) >>> 4`` modulo ``2^16``. The internal words cannot overflow for inputs of 24 bits.

The error against exact arithmetic depends on the length ``|v|`` of the input vector, in LSB of the output:

.. list-table::
   :header-rows: 1

   * - Output
     - Bound
   * - rotated vector
     - ``4 + |v| / 8192``
   * - magnitude
     - ``4 + |v| / 131072``
   * - angle
     - ``1.5 + 16384 / |v|``

Processing of a result
----------------------

The engine takes a result of carrier ``g`` at edge ``T``. The result holds the window sums ``r = (r_I, r_Q)`` (24 bits each), the reference phase ``ref``, ``f = F[31:16]`` (unsigned), the nuller amplitude ``N`` at the closing slot, and the flags ``partial`` and ``disturbed``. A result with neither flag is called clean. The carrier's loop state holds ``theta``, the set phase ``phi``, the set amplitude ``S``, the correlation sum ``H``, the previous step ``u_prev`` and the previous residual sample ``p_prev``. The register values that a result uses are listed under `Timing`_.

Nuller loop:

#. ``beta = (ALPHA - ((TAU * f) >>> 16))`` modulo ``2^16``. ``TAU`` is the delay of the nuller path in units of ``2^-16`` frame, so a delay of ``d`` frames is ``TAU = 65536 d``. Only bits 31:0 of the product are needed.
#. ``rr = rotate(r, -beta)`` is the rotated residual (CORDIC operation A, angle ``(2^16 - beta)`` modulo ``2^16``).
#. ``M = sat24(rr - 64 N)``, per component, is the carrier current referred to the nuller in units of the result. The nuller cancels ``rr`` but never ``N``, so ``M`` keeps its phase when the null is deep.
#. ``(A_M, psi) = vector(M)`` (operation B).
#. The nuller step is ``u = sat16(-rnd(rr, s_N))`` per component, or ``u = 0`` if ``A_M < floor_N``. The lane adds ``u`` to ``N`` only while the carrier's nuller loop is enabled, as *Interface of cpa_slice* states.

Carrier phase loop:

6. The phase error is ``e = wrap(psi - ref - phi)``.
#. The loop holds if ``A_M < floor_P``, and also while ``4 maxabs(rr) > A_M``, because ``M`` carries the nuller's error until the null is close. If the carrier's phase loop is enabled and the loop does not hold, ``theta' = (theta - rnd(e, s_P))`` modulo ``2^16``. Otherwise ``theta' = theta``.
#. ``C = sat16(rotate(S, theta'))`` per component (operation C). ``C`` is sent to the lane after every clean result, also while the loop holds, and the lane takes it only while the carrier's phase loop is enabled.

Delay loop:

9. The residual sample is ``p = sat16(r >>> 4)`` per component. It is taken from the unrotated sums, so that it does not depend on ``ALPHA`` and ``TAU``.
#. A history entry is recorded only if ``maxabs(u_prev) >= floor_D``. A smaller step is lost in the noise, and an entry made from it would mostly measure changes that the step did not cause.
#. The entry is formed from ``D = p - p_prev`` (17 bits) and ``h = u_prev * conj(D)``, that is ``h_I = u_prev_I D_I + u_prev_Q D_Q`` and ``h_Q = u_prev_Q D_I - u_prev_I D_Q`` (34 bits). With ``k`` the smallest shift, 0 or more, for which ``h_I >>> k`` and ``h_Q >>> k`` both lie in ``-2048`` .. ``2047``, the entry is ``(h_I >>> k, h_Q >>> k)``. The common shift keeps the entry's angle.
#. A recorded entry replaces the carrier's oldest entry ``o``, and ``H' = H + entry - o``. ``H'`` is the sum of the 16 entries, exact in 16 bits per component. Without an entry ``H' = H``.
#. ``(A_H, beta_m) = vector(conj(H'))`` (operation D). The step changes the unrotated sums by the path's response to it, so ``beta_m`` measures the path phase at ``f`` directly.
#. The path error is ``eps = wrap(beta_m - beta_now)``, where ``beta_now`` is formed as in step 1 from the ``ALPHA`` and ``TAU`` in force when ``eps`` is taken. A fit update since the result was taken is therefore never counted twice.
#. If ``DELAY_LOOP.enable`` is 1 and ``A_H >= floor_D``, the pass sums take ``sum_A = sum_A + FIT_A_g * eps`` and ``sum_B = sum_B + FIT_B_g * eps``. Otherwise the carrier does not take part in the pass's fit.

A clean result stores ``theta'``, ``u_prev = u`` if the lane applied the step and ``(0, 0)`` otherwise, and ``p_prev = p``. A recorded entry also stores ``H'``, the entry and ``(A_M, psi)`` in the history, and advances the carrier's history pointer.

A result with ``partial`` or ``disturbed`` set goes through steps 1 to 4 and is reported in telemetry only. It sends no nuller step and no carrier write, and changes neither the loop state, the history nor the pass sums. The second result of a pair, which only three lanes take (*Interface of cpa_slice*, Decimation and results), goes through steps 1 and 2, which give all that its telemetry words need.

The delay fit
-------------

A pass ends with its last result, which is a result of carrier 15 taken at an edge at which no other lane presents a result of carrier 15 (``result_valid`` is 1 and ``result_carrier`` is 15). Flagged results count, and results discarded before edge ``A + 515`` do not. ``L_F`` cycles after the last result of a pass is taken, the pass sums are applied and cleared:

* ``ALPHA = (ALPHA + rnd(sum_A, 12 + s_D))`` modulo ``2^16``,
* ``TAU = sat32(TAU + rnd(sum_B, 12 + s_D))``,

where ``s_D`` is the gain shift used by the pass's last result.

The fit constants are 16-bit signed values with a weight of ``2^-12``. For the ``n`` carriers that take part, with frequencies ``f_g = F[31:16]``, mean ``m`` and ``V = sum (f_g - m)^2``, the least-squares line through the ``eps_g`` gives:

* ``FIT_A_g = round(4096 (1/n - m (f_g - m) / V))``,
* ``FIT_B_g = round(-2^28 (f_g - m) / V)``.

A carrier left out of the fit has both constants 0. The host writes the constants together with the frequency words. Every constant must lie within ``-32768`` .. ``32767``, which holds for a comb of 32 carriers that spans more than about 2.5% of the frame rate.

Timing
------

The engine counts edges from ``A``, the first edge at which the core is out of reset. It takes results only at edges ``A + 5m``, and never at the edge 5 cycles after the last result of a pass, so that the pass's fit is in force before the next pass takes its first ``eps``. The memories are cleared first, and results taken before edge ``A + 515`` are discarded.

A result taken at edge ``T`` has its effects at fixed edges:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - nuller step added to ``N`` by the lane (``nuller_step_valid`` in the cycle before)
     - ``T + L_N``, ``L_N = 48``
   * - ``C`` written by the lane (``carrier_write_valid`` in the cycle before)
     - ``T + L_C``, ``L_C = 72``
   * - ``ALPHA`` and ``TAU`` updated, after the last result of a pass
     - ``T + L_F``, ``L_F = 44``
   * - telemetry frame complete, after the last result of a pass
     - ``T + 50``
   * - loop state ``theta`` written
     - ``T + 47``
   * - loop state ``H`` and history word 0 written, for a recorded entry
     - ``T + 48``
   * - history word 1 written, for a recorded entry
     - ``T + 49``
   * - loop state ``u_prev`` written
     - ``T + 49``
   * - loop state ``p_prev`` written
     - ``T + 50``

A value "in force after edge ``t``" includes the writes made at edge ``t``. A result uses these values:

.. list-table::
   :header-rows: 1

   * - Values
     - In force after edge
   * - ``ALPHA`` and ``TAU`` for ``beta`` (step 1), ``NULLER_LOOP``, ``PHASE_LOOP``, ``DELAY_LOOP``, the carrier's phase loop enable, and the loop state
     - ``T``
   * - ``ALPHA`` and ``TAU`` for ``beta_now`` (step 14), ``FIT_A_g``, ``FIT_B_g``
     - ``T + 36``
   * - ``NULLER_LOOP.enable`` and the carrier's nuller loop enable, which decide whether the lane applied the step
     - ``T + L_N - 1``

A host write of ``ALPHA`` or ``TAU`` at the edge of a fit update replaces the updated value.

The engine uses the following schedule. Operations of results taken 5 cycles apart never meet in the CORDIC, because the four issue offsets differ modulo 5. The second result of a pair uses the fifth offset. The CORDIC takes 19 cycles, which are the pre-rotation, 16 iterations and two cycles of gain correction.

.. list-table::
   :header-rows: 1

   * - Operation
     - Issued at
     - Result at
   * - A, rotation of ``r``
     - ``T + 3``
     - ``T + 22``
   * - D, vectoring of ``conj(H')``
     - ``T + 15``
     - ``T + 34``
   * - B, vectoring of ``M``
     - ``T + 24``
     - ``T + 43``
   * - C, rotation of ``S``
     - ``T + 46``
     - ``T + 65``
   * - A of a pair's second result
     - ``T + 7``
     - ``T + 26``

A pair's second result uses ``ALPHA`` and ``TAU`` in force after ``T``, as the first does, and ``theta`` as it stands after edge ``T + 2``. Its telemetry words are written at ``T + 50`` and ``T + 52``, after those of the first result and before those of the next take.

Memories
--------

Loop state
~~~~~~~~~~

The loop state memory holds five words per carrier at word address ``5g + w``, so 48 carriers fit in its 256 words. Words from ``80 LANES`` up are never written.

.. list-table::
   :header-rows: 1

   * - ``w``
     - Bits 31:16
     - Bits 15:0
   * - 0
     - ``theta``
     - set phase ``phi``
   * - 1
     - ``S_I``
     - ``S_Q``
   * - 2
     - ``H_I``
     - ``H_Q``
   * - 3
     - ``u_prev_I``
     - ``u_prev_Q``
   * - 4
     - ``p_prev_I``
     - ``p_prev_Q``

``FIT_A``, ``FIT_B``, the loop enables (``CARRIER_CONTROL`` bits 16 and 17) and a 4-bit history pointer per carrier are registers of the engine.

History
~~~~~~~

Each lane has its own history bank of 512 words, 16 carriers by 16 entries by 2 words. Entry ``j`` of carrier ``k`` is at word address ``32k + 2j``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - 0
     - entry ``I``, sign-extended from 12 bits
     - entry ``Q``, sign-extended from 12 bits
   * - 1
     - ``min(A_M >>> 6, 65535)``, unsigned
     - ``psi``

A recorded entry is written at ``j`` equal to the carrier's pointer. The old word 0 there is the oldest entry ``o``. The pointer then advances by one, modulo 16.

Host access
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Returns or sets
   * - ``0x100 + 8g + 1`` (``CARRIER``)
     - read, write
     - ``S``, loop state word 1
   * - ``0x100 + 8g + 3`` (``CARRIER_CONTROL``)
     - read, write
     - ``phi`` in bits 15:0 (loop state word 0), enables in bits 17:16, other bits read 0
   * - ``0x100 + 8g + 4``, ``+ 5`` (``FIT_A``, ``FIT_B``)
     - read, write
     - bits 15:0, read sign-extended
   * - ``0x100 + 8g + 6`` (``THETA``)
     - read
     - ``theta`` in bits 15:0
   * - ``0x007`` (``ALPHA``)
     - read, write
     - bits 15:0, other bits read 0
   * - ``0x008`` (``TAU``)
     - read, write
     - bits 31:0
   * - ``0x00A`` (``TELEMETRY_DROPS``)
     - read
     - telemetry frames dropped since reset, saturating at 65535
   * - ``0x300 + a``
     - read
     - loop state word ``a``
   * - ``0xA00 + 0x200 lane + a``
     - read
     - word ``a`` of that lane's history bank

``ALPHA``, ``TAU``, ``TELEMETRY_DROPS``, ``FIT_A``, ``FIT_B`` and the loop enables are read and written at the edge ``s`` that ends the ``reg_strobe`` cycle, as *Interface of cpa_slice* states. The memories are accessed later, at edge ``R``, the first edge after ``s`` with ``(R - A)`` modulo 5 equal to 1, so that ``R`` lies within ``s + 1`` .. ``s + 5``. No result writes the memories at such an edge. A read of the loop state, the history, ``CARRIER``, ``THETA`` or the set phase in ``CARRIER_CONTROL`` returns the word as it stands at ``R``, after the engine's writes of earlier edges. A write of ``CARRIER`` or of the set phase is in force after ``R``, so a result taken at ``R - 1`` or earlier still uses the old value. Writes to read-only addresses are refused.

After a core reset every word of the loop state, history and telemetry memories reads 0 until it is written, and the engine's registers are 0. A host write made while the memories are being cleared is kept.

Telemetry
---------

Every result taken in a pass writes two words of the pass's telemetry frame, at words ``1 + 2g`` and ``2 + 2g`` of the frame's half.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - ``1 + 2g``
     - ``sat16(rr_I)``
     - ``sat16(rr_Q)``
   * - ``2 + 2g``
     - ``theta'``, or ``theta`` as it stands in the loop state after edge ``T + 2`` for a flagged result
     - pass number bits 7:0 in bits 15:8, flags in bits 7:0

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Set when
   * - 0
     - ``partial``
   * - 1
     - ``disturbed``
   * - 2
     - the nuller holds, ``A_M < floor_N``
   * - 3
     - the phase loop holds (step 7), whether or not it is enabled
   * - 4
     - the delay loop holds, ``A_H < floor_D``

Bits 2 to 4 are 0 for a flagged result. Word 0 of the frame is the header, with the pass number in bits 31:16 and the frames dropped since the last written frame in bits 15:8, saturating at 255. Word ``1 + 32 LANES`` is ``STATUS`` as it stands in the cycle before the frame is complete. A carrier without a result in the pass keeps the words it last had in that half.

Passes are numbered from 0 after reset, and frames go to halves 0 and 1 in turn, starting with half 0. The frame of a pass is complete at edge ``T + 50`` after its last result ``T``. At that edge its header and status words are in place, and ``telemetry_full`` of its half is set if ``stream_enable`` is 1 in the cycle before, so a write of ``CONTROL.stream`` at that edge does not count for the frame. At the same edge the engine looks at the other half. If its ``telemetry_full`` is still 1 after that edge, the next pass is dropped whole. A dropped pass writes nothing, pulses ``telemetry_dropped`` at its own completion edge, adds one to both drop counts, and leaves its half to the pass after it.

A streamer request ``telemetry_read`` sampled at edge ``t`` reads word ``telemetry_read_addr[6:0]`` of half ``telemetry_read_addr[7]``. ``telemetry_read_valid`` and the data are sampled by the streamer at edge ``t + 3``.

Gains and stability
-------------------

Nuller loop. A step ``u`` reaches the rotated residual as ``64 g_N e^(j delta) u``, where ``g_N`` is the gain of the nuller path (ADC LSB per DAC LSB) and ``delta`` the error of ``beta``. The loop factor is ``K_N = 2^(6 - s_N) |g_N|``. The step lands ``L_N`` cycles after the take and the path adds its delay ``d`` frames, so a fraction ``lambda``, about ``(6 + d) / D``, of the next window still sees the old ``N``. The error then follows ``z^2 - (1 - (1 - lambda) K) z + lambda K = 0`` with ``K = K_N e^(j delta)``. For ``delta = 0`` this is stable for ``K_N < 2 / (1 - 2 lambda)`` and ``K_N < 1 / lambda``, and for small ``lambda`` the phase error must satisfy ``K_N < 2 cos(delta)``. With the ``default`` plant (``|g_N| = 0.75``) the bound is 2.1 at ``D = 256``. At ``D = 16`` it falls to 1.7 for ``d = 3`` and 1.6 for ``d = 4``.

Carrier phase loop. ``psi`` follows ``theta`` one for one once the resonator has settled. The new ``C`` lands ``L_C`` cycles after the take and the resonator settles with a time constant of 64 frames. Treating the resonator as a first-order lag gives a bound on ``K_P = 2^-s_P`` of 1.09 at ``D = 16``, 1.5 at ``D = 32`` and 3.8 at ``D = 256``.

Delay loop. ``beta_m`` is measured in the converter's frame, so it does not depend on ``ALPHA`` and ``TAU``, and a pass's fit is in force before the next pass takes its first ``eps``. With an exact fit every pass then moves ``ALPHA`` and ``TAU`` by ``2^-s_D`` of their error, which is stable for every shift as long as ``beta_m`` is close to the path phase. Noise in the entries pulls ``beta_m`` toward the ``beta`` in use, which only lowers the loop factor.

Short windows. At ``D = 16`` a comb fills adjacent bins of the window, and the step of one carrier lands inside the windows of the others. A step inside a window is not orthogonal to the other bins, so up to about half of it leaks into a neighbour's sums. The loops then see each other's steps, the nullers are coupled, and the history entries carry errors of tens of degrees. This is outside the analysis above, and the ranges at ``D = 16`` are set by closed-loop runs of the model with the plant ``short_window``, in which the next higher gain of each loop diverged.

.. list-table::
   :header-rows: 1

   * - Loop
     - Top of range, ``default`` at ``D = 256``
     - Top of range, ``short_window`` at ``D = 16``
   * - nuller
     - ``s_N = 5`` (``K_N = 1.5``)
     - ``s_N = 6``
   * - carrier phase
     - ``s_P = 0``
     - ``s_P = 2``
   * - delay
     - ``s_D = 0``
     - ``s_D = 1``

Every larger shift is stable.

Convergence through the plant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's self-test runs all 32 carriers at ``D = 256`` through the plant ``delay_step`` with every gain at the top of its range, ``floor_N = floor_P = 1000`` and ``floor_D = 4``. Every carrier starts with ``N = 0``, ``theta = 0`` and set phases spread over the circle. ``ALPHA`` starts 8.4 degrees off and ``TAU`` 0.31 frame short. The nuller path delay steps from 3 to 4 frames at frame 12288, which turns the path by up to 158 degrees at the top of the comb. The table gives the worst carrier of each pass.

.. list-table::
   :header-rows: 1

   * - Frame
     - ``|rr|``
     - ``|e|`` (LSB)
     - ``ALPHA`` error (LSB)
     - ``TAU`` (frames)
   * - 512
     - 49748
     - 32726
     - 1536
     - 4.695
   * - 4096
     - 7577
     - 938
     - 216
     - 5.005
   * - 8192
     - 322
     - 31
     - 681
     - 5.033
   * - 12288
     - 246
     - 42
     - 65
     - 5.016
   * - 13312
     - 760954
     - 15985
     - 7470
     - 5.925
   * - 16384
     - 42619
     - 29314
     - 604
     - 6.030
   * - 20480
     - 669
     - 104
     - 866
     - 6.036
   * - 32768
     - 232
     - 27
     - 50
     - 6.022

After the step the nuller of the upper carriers runs away until the history holds the new path phase, and the phase loop holds until the null returns. Over the last four passes the worst ``|rr|`` is 309 and its RMS 120, which is 52 dB below the first clean pass. The worst phase error is 30 LSB (0.17 degree), ``TAU`` is 0.022 frame from the plant's 6 frames and ``ALPHA`` 50 LSB from the plant's half turn.

The same run with the plant ``short_window`` at ``D = 16`` and the gains at the top of that range (``floor_D = 4``, delay step at frame 4096, 12288 frames) ends with a worst ``|rr|`` of 549 and an RMS of 228 over the last 16 passes, a worst phase error of 103 LSB, ``TAU`` 0.16 frame from the plant and ``ALPHA`` 3230 LSB (18 degrees) from it. The delay loop tracks the step there, but the leaking steps limit its accuracy.

The plant
---------

The plant stands for the converters, the resonators and the cables, at one ADC sample per frame. Each call takes the DAC words of one frame (carrier word ``c`` and nuller word ``m``) and returns an ADC sample ``x``. The testbench drives each strobe's ``cnv_adc_data`` with the sample returned by the plant's latest call, or 0 before the first, so the DAC words of frame ``n`` reach the sample of frame ``n + 2``. With a nuller path delay of ``d`` frames the path's total delay is ``d + 2`` frames, and the delay loop settles at ``TAU = 65536 (d + 2)``.

Call ``n`` computes, for ``K`` resonators ``k = 0`` .. ``K - 1`` with ``y`` in units of ``2^-8`` LSB:

#. ``v_k[n] = c + ((KAPPA * (y_{k-1}[n-1] + y_{k+1}[n-1])) >>> 22)``, where a missing neighbour counts 0,
#. ``y_k[n] = (A1_k * y_k[n-1] - A2 * y_k[n-2] + B * (v_k[n] - v_k[n-2])) >>> 14``,
#. ``q[n] = (G_N * m) >>> 7``, the nuller path in units of ``2^-8`` LSB,
#. ``x = sat16(((q[n - d] + sum_k ((G_R * y_k[n]) >>> 15)) >>> 8) + noise)``, where ``q`` before the first call is 0.

Every resonator has pole radius ``rho = 1 - 2^-6``. With its frequency ``f_R,k`` in cycles per frame, ``A1_k = round(2^15 rho cos(2 pi f_R,k))``, evaluated in double precision, ``A2 = 15876`` (``round(2^14 rho^2)``) and ``B = 65536`` (``2^22 (1 - rho)``), which gives a peak gain close to 1. A change of ``d`` takes effect at the call whose number (from 0) is given. Earlier values of ``q`` are kept, so a step repeats or skips samples of ``q`` as a cable would.

Noise comes from a 32-bit Galois LFSR with feedback mask ``0x80200003`` (``x^32 + x^22 + x^2 + x + 1``). One step is ``s = (s >> 1) ^ (0x80200003 if s & 1 else 0)``. Each call first makes 16 steps, and then ``noise = (w * NOISE) >>> 15``, where ``w`` is bits 15:0 of ``s`` read as signed.

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``default``
     - ``delay_step``
     - ``short_window``
   * - carriers ``K``
     - 32, ``F_g = (20 + 3g) 2^24``
     - as ``default``
     - 7, ``F_g = (g + 1) 2^28``
   * - resonator frequency ``f_R,g``
     - ``F_g / 2^32 + ((7g mod 9) - 4) 2^-11``
     - as ``default``
     - as ``default``
   * - coupling ``KAPPA``
     - 655
     - 655
     - 655
   * - carrier path gain ``G_R``
     - 32767
     - 32767
     - 32767
   * - nuller path gain ``G_N``
     - -24576 (-0.75, a path phase of half a turn)
     - -24576
     - -24576
   * - nuller path delay ``d``
     - 3
     - 3, and 4 from call 12288
     - 3, and 4 from call 4096
   * - noise amplitude ``NOISE``
     - 8
     - 8
     - 8
   * - LFSR seed
     - 1
     - 1
     - 1

The carriers of ``default`` sit on every third bin of a 256-frame window, so they are orthogonal at ``D = 256``, and those of ``short_window`` on bins 1 to 7 of a 16-frame window. Carriers without a resonator are switched off. ``d`` may be 0 to 63. Each resonator sits up to ``2^-9`` of the frame rate off its carrier, which turns the carrier current by up to about 40 degrees.

Reference model
---------------

The Python package ``cpa_model`` holds the bit-exact model. The loop arithmetic is in three modules, which use integers only.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``cordic``
     - ``rotate(x, y, angle)`` returning ``(x, y)``, ``vector(x, y)`` returning ``(magnitude, angle)``, and the constants ``ATAN``, ``GAIN_CORRECTION`` and ``LATENCY``
   * - ``loops``
     - the latencies and write edges as constants, one function per step of `Processing of a result`_, the telemetry word functions, and the class ``Engine``
   * - ``plant``
     - ``PARAMETERS`` with the named sets, and the class ``Plant(name, **overrides)`` whose ``step(carrier_word, nuller_word)`` returns the ADC sample

``Engine`` holds the loop state, history and telemetry memories, the engine's registers and the pass sums, and runs a result in three calls at the edges of its schedule:

.. list-table::
   :header-rows: 1

   * - Call
     - Edge
     - Does
   * - ``take(result, T, nuller_loop, phase_loop, delay_loop, last=False)``
     - ``T``
     - steps 1 to 13, returns the work item with the step and carrier words for the lane
   * - ``path(work)``
     - ``T + 36``
     - steps 14 and 15
   * - ``finish(work, nuller_loop)``
     - ``T + L_N - 1``
     - decides whether the lane applied the step and holds the memory writes until their edges
   * - ``end_pass()``
     - ``T + L_F``
     - the fit update, after the last result
   * - ``complete_frame(pass_number, edge, status_word, stream_enable, full)``
     - ``T + 50``
     - the frame's header and status, the half to mark full and the drop decision

``settle(edge)`` carries out the held writes up to an edge, ``read_register(address, edge)`` and ``write_register(address, value)`` serve the host, and ``process()`` runs the three calls at once for models that work frame by frame. The self-test is run from ``model/`` with ``python3 -m cpa_model.test_loops`` and takes under 30 seconds.
