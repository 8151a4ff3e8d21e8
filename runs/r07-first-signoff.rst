First whole sign-off run (r07)
==============================

The first whole run of the sign-off command (``signoff run signoff/gse.toml``)
was made on the routed layout of run r06, rebuilt at commit ``bd2cbc5`` after
the tree buffers were named apart from their nets. It ended in SIGNOFF FAIL with
26 checks passed and three failed: structure, crossings and record. The
verdict lines are in ``excerpts/signoff-whole-r07.txt``.

* structure: the 16 bits 63:48 of ``det_in_tdata`` are read by nothing,
  because the interface ignores them. They are now listed under ``[[allow]]``
  with that reason.
* crossings: the run listed 218 crossings with no ``[[crossing]]`` entry (the
  reset pins, the handshake synchronizers, the reset copies into the other
  domain and the three bundles). They are now listed by scheme. A run of
  ``--only structure,crossings`` on the same layout then passed both
  (``excerpts/signoff-crossings-r07.txt``: crossings 6 of 6, structure 7 of
  7).
* record: ``runs/signoff.csv`` did not exist. Short runs with ``--record`` wrote
  the area and testbench figures. The timing, wire and power figures need a
  whole run with ``--record``, so the item stays in ``signoff/pending``.

=============================== ============= ============= =============
Mode, corner                    SS            TT            FF
=============================== ============= ============= =============
func, setup slack               +135.8 ps     +309.1 ps     +372.2 ps
func, hold slack                +20.0 ps      +16.2 ps      +9.3 ps
shift, setup slack              +682.4 ps     +887.1 ps     +981.2 ps
shift, hold slack               +20.0 ps      +16.2 ps      +9.3 ps
=============================== ============= ============= =============

Other figures of the run: power 64.7 mW on the workload (typical corner), static
IR drop 1.67% (11.7 mV) of each rail fed over its M9 pins with ideal supplies,
clock skew 25.1 ps, clock latency 361.7 ps, clock slew at the typical corner
16.8 ps, port skew 12.6 ps, 638,308 um of signal wire, 0 router violations,
113,563 placed cells at 61.3% utilization, 42,121 DRC markers in 13 rules that
stock blocks break too (not judged; the deck ran on 96 of the die's 480
windows), LVS by tracing metal to the cells' pins (no device extraction on
ASAP7). Gate-level simulation passed every run on the synthesized and the final
netlist from three random starts and from all ones, and the rtl check passed
with 1,164 of 38,444 compare points resting on 20,000 random cycles rather than
a proof.

Not checked by this run: the IR drop with real bump positions (the run feeds
each rail over all its M9 pins), the macros' power beyond 3 and 1.5 mW, and
the DRC windows that the deck did not draw.
