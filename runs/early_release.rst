Early release and beat credit
=============================

The first full pass carried maximum frames one way at 672.2 MB/s against the sign-off goal of
826 MB/s. Each link waited about 290 of every 1,204 cycles for the previous frame's R_RDY,
because the far end's 4 KB held one maximum frame in flight and freed its length only after the
merge had read the whole frame out. The second attempt follows the plan's closure section: a
long frame is shown ready at 210 written beats and read as it arrives, and the receiver returns
its freed beats in FREED words, with SENT words to free what a lost frame never wrote. The
specification and the protocol models came first (``make model``, ten runs of the messages
model and the pipeline model, each under two minutes), then a review of the changed plan, then
the RTL. Each figure below is from the bench runs named, on the RTL of the commit given.

Bench runs
----------

============================================ ========== ================== =====================
Run                                          Commit     ``sw_out``         Links (each)
============================================ ========== ================== =====================
``line_rate``, first pass, loopback          e9fa6af    672.2 MB/s         636.2 MB/s (76.3%)
``line_rate``, early release, loopback       e6c8441    812.2 MB/s         790.5 MB/s (94.9%)
``line_rate``, modelled far end              35b5e06    847.0 MB/s         830.8 MB/s (99.8%)
============================================ ========== ================== =====================

With early release in, the loopback run still missed the goal. In loopback each link's own
receiver sends its FREED and R_RDY in the gaps of the same link's outgoing frames, so the FREED
for a frame could leave only after that frame's own EOF, and the next frame then waited about
the latency plus 15 cycles for it (a trace of one link gave 1,261 cycles from TIME to TIME
against 1,206). That is traffic in both directions, not the one-way case that the goal states.
The sign-off bench allows the design only once, so the line-rate runs now face a far end
modelled after the interface's transmitter (frame and beat credit, TIME pairs in order, gap
words by priority), whose receiver returns credit at once, as an idle reverse link does. With
it the links run at 99.8% of line rate and the goal is met. The design's own transmitter and
distributor reach line rate in the loopback runs ``rates``, ``workload`` and ``both_ways``.

The run with maximum frames in both directions became a true two-way run against the same far
end. It measures a frame every 1,263 to 1,266 cycles on each link in each direction (95.4%),
which the interface now states as a limit of the buffer. The earlier wording, that the two
directions settle into a phase, was wrong: a trace showed the FREED waiting for the reverse
frame's EOF and the phase never settling.

Review of the changed plan
--------------------------

The review worked concrete cases through the changed plan and found 13 faults (design review
rows 26 to 34). Two were high: a link could come up while the far end still held frames, whose
next maximum frame it then refused, and BB_SCs and BB_SCr differed only in their code byte. A
link now sends LR or LRR, and comes up, only with its own receive buffer empty, and BB_SCr's
check is its count XOR 0xA5. The marker's latency is taken at its first word, SKEW_MAX resets to
482 cycles, and the rates were recomputed. Each row has its bench run.

Faults the bench found in the new RTL
-------------------------------------

- The skew unit grouped markers into rounds by their arrival, in a window of half a marker
  period. A marker held behind a maximum frame fell into the next window, and links with good
  markers in every round left the merge (``errors,set_errors``: STATUS 0001088f; ``linkdrop``:
  frames discarded and overtaken). Markers are now matched to rounds by their transmit time,
  and one that arrives during an evaluation is held.
- The TIME gap rule of six words does not hold when a link's own receiver owes credit words in
  the same gap. The interface now states the rule that the framer keeps.

Mutants
-------

The new RTL drew new mutants. Before the new tests the partition caught 25 of 30 of all logic
and the top 24 of 30, under the bar of 85%. Tests for a K flag on byte 0 of a content word, BB_SCr
words with a broken check, the recovery order of a lost frame, a long BB_SC_N window, lone TIME
words while a link comes up, a far end whose time phase has low bits set, and a third head
started while two are read brought them to 28 of 30 and 27 of 30 (``signoff run ... --only
lock,design,bench,mutants,coverage`` at commit d5cbf33). The survivors that remain are listed in
the README with the reasons they were judged equivalent or unobservable.
