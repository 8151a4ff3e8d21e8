Flesherton-GSE specification
============================

Flesherton-GSE is the range-Doppler ghost suppressor of the imaging-radar
processor. It takes one beam tile at a time from the FFT stage, removes the
strongest point targets from it one by one (a CLEAN loop), writes the cleaned
tile back out, and flags the CFAR detections of that tile that lie on a
predicted ghost image of the tile's 16 strongest targets. The chip has one
engine, and it must clean 1,024 tiles in a 50 ms frame, which is 39,062 cycles
of the 800 MHz core clock for each tile.

The ports, stream formats, registers and resets are given in the interface
document. This document gives the algorithm bit-exactly, then the units,
pipeline, budgets, floorplan and clocking.

Algorithm
---------

The reference model in ``model/`` implements this section and is the judge of
every result at the ports.

Tile storage
~~~~~~~~~~~~

A sample at range ``r`` (0 to 127) and Doppler ``d`` (0 to 63) lives in cube
bank ``r % 8`` at word address ``16 * (r / 8) + d / 4``, in lane ``d % 4`` of
the 128-bit word. Each bank is a 256 by 128 bit SRAM, and the eight banks hold
the tile exactly.

Magnitude
~~~~~~~~~

The magnitude of a sample ``(I, Q)`` is the alpha-max-beta-min estimate with
alpha 15/16 and beta 15/32::

    a = |I|, b = |Q|                 (17-bit unsigned; |-32768| = 32768)
    hi = max(a, b), lo = min(a, b)
    mag = (30 * hi + 15 * lo) >> 5   (16-bit unsigned, at most 46,080)

Peak search and ties
~~~~~~~~~~~~~~~~~~~~

Each iteration searches the whole tile as it stands after the earlier
iterations' subtractions. The search reads word address 0 to 255 in order, all
eight banks at once. The winner is the sample of the largest magnitude. Ties go
to the sample read first: the lower address, then the lower bank, then the
lower lane. The winner's range, Doppler, magnitude ``p`` and sample value ``A``
are kept.

Neighbours
~~~~~~~~~~

The winner's four neighbour magnitudes are taken from the same search pass:

============ ====================================================
Neighbour    Sample
============ ====================================================
``up``       ``(r - 1, d)``, or 0 when ``r = 0``
``down``     ``(r + 1, d)``, or 0 when ``r = 127``
``left``     ``(r, (d - 1) % 64)``
``right``    ``(r, (d + 1) % 64)``
============ ====================================================

Range does not wrap. Doppler wraps from bin 63 to bin 0.

Stop rule
~~~~~~~~~

Iterations are numbered from 0. Iteration ``t`` searches the tile. If the
winning magnitude is below ``THRESHOLD`` (``p < THRESHOLD``, unsigned), the
loop stops and nothing is extracted. Otherwise the winner becomes target ``t``
and is subtracted. The loop also stops after target 63, so a tile gives 0 to 64
targets, and a worst-case tile makes 64 searches and 64 subtractions.

Offset ladder
~~~~~~~~~~~~~

The fractional offset of the target in each dimension is coded as ``k`` from 0
to 7, which stands for an offset of ``(k - 4) / 8`` bin. With ``s = down - up``
for range and ``s = right - left`` for Doppler (signed), ``k`` is the number of
the seven multipliers ``m`` in -7, -5, -3, -1, 1, 3, 5 for which
``8 * s >= m * p`` holds. This rounds ``4 * s / p`` to the nearest offset
without a divider. The range code is ``kr`` and the Doppler code ``kd``.

Kernels and response
~~~~~~~~~~~~~~~~~~~~

The window is rows ``r0 - 8`` to ``r0 + 7`` and Doppler bins ``d0 - 8`` to
``d0 + 7`` (modulo 64) around the target at ``(r0, d0)``. Window index ``i`` is
``row - r0 + 8`` and ``j`` is ``(d - d0 + 8) % 64``, both 0 to 15. ``Kr[i]`` is
tap ``i`` of the range kernel for ``kr`` and ``Kd[j]`` tap ``j`` of the Doppler
kernel for ``kd``, as stored in the kernel memory. Kernels are normalized so
that ``Kr[8] * Kd[8]`` is 1, so the amplitude of the target is the peak sample
``A`` itself.

Every window sample ``X`` with a row inside 0 to 127 is replaced, in two's
complement arithmetic with ``>>`` an arithmetic shift::

    BI = sat18((AI * KrI[i] - AQ * KrQ[i] + 8192) >> 14)
    BQ = sat18((AI * KrQ[i] + AQ * KrI[i] + 8192) >> 14)
    CI = (BI * KdI[j] - BQ * KdQ[j] + 8192) >> 14
    CQ = (BI * KdQ[j] + BQ * KdI[j] + 8192) >> 14
    XI' = sat16(XI - CI)
    XQ' = sat16(XQ - CQ)

``sat18`` clamps to -131,072 to 131,071 and ``sat16`` to -32,768 to 32,767.
Window rows outside 0 to 127 are skipped. Samples outside the window are not
changed.

Target list and the 16 strongest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each extracted target is recorded with its sample value ``A``, range, Doppler,
offset codes and iteration. The 16 strongest targets are the 16 with the
largest winning magnitudes, ties going to the earlier iteration. A tile with
fewer than 16 targets uses all of them.

Ghost images and flags
~~~~~~~~~~~~~~~~~~~~~~

For each of the 16 strongest targets at ``(r, d)`` the images are:

=================== ============================================ =========================
Image               Position                                     Present when
=================== ============================================ =========================
double bounce       ``(2r, 2d % 64)``                            ``2r <= 127``
range sidelobe      ``(r + SR, d)`` and ``(r - SR, d)``          ``SR != 0``, row in 0..127
Doppler sidelobe    ``(r, (d + SD) % 64)``, ``(r, (d - SD) % 64)`` ``SD != 0``
TDM ambiguity       ``(r, (d + q * 64 / NTX) % 64)``, ``q`` from  ``NTX`` is 2 or 4
                    1 to ``NTX - 1``
=================== ============================================ =========================

A detection at ``(rd, dd)`` lies within one bin of an image at ``(ri, di)``
when ``|rd - ri| <= 1`` and the circular Doppler distance
``min((dd - di) % 64, (di - dd) % 64)`` is at most 1. Its double bounce,
sidelobe and TDM flags are set when it lies within one bin of any image of that
kind of any of the 16 strongest targets. A malformed tile has no targets, so
its detections carry no flags.
