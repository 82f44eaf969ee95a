.. ===========================================================================
.. bench_mutants.rst : mutant runs of both benches
.. ===========================================================================

==============================
Benches against mutants
==============================

The first mutant run of the top bench caught 25 of the 30 mutants drawn over
all modules, one short of the bar of 26, and 17 of the 20 in control logic.
The partition bench met its bars with two survivors. Each survivor was
answered with a test drawn from the specification, and the design was not
changed.

The following table gives the survivors of the first runs and the test that
each one led to.

=================================================== ============================================
Survivor                                            Test added
=================================================== ============================================
line store tag entry 39 written on every cycle      64 rounds of bursts into a stalled AXI port,
                                                    so the store fills from every position
AXI master's awaiting count not reset               reset with only the write data of a line
                                                    taken, then a stray response
stored buffer bit of declaration entry 16 inverted  full 32-entry tables on all buffers, sets
                                                    and clusters
word-end test of a partition buffer delayed         single-cluster rate measured on every
                                                    cluster
entries and strides not cleared by reset            sets filled, reset, then strides only or
                                                    entries only
last entry of a buffer at a high table position     each buffer's last entry at every position
=================================================== ============================================

The runs after these tests gave the figures below (signoff mutants, run on the
commit that added the tests).

===================== ============ ==================
Level                 All modules  Control logic
===================== ============ ==================
tropea_so             29 of 30     17 of 20
so_cluster            30 of 30     20 of 20
===================== ============ ==================

Four mutants of the top's draw survive. Two change only how a partition
divides a primitive into words (the buffers' share of slots when three
buffers are active, and when the output sequence register loads between
words), which the interface leaves free, so no test can tell them apart from
the design at the ports. The third, a counter record's kind held at 1 in the
combiner's counter-line condition, appears to change nothing, because that
condition is read only while a counter record is at the head of the queue.
The proof did not finish within its minute, so it is counted as a survivor.
The fourth, strides of a partition not cleared by reset, is caught at the
partition level but not at the top, where the commit loop drops the data of
a buffer whose stride it holds as 0.

After the top's handshakes were registered (commit "Register the top's
cross-unit handshakes and ports for 909 ps"), the top's draw changed with
the RTL and still gave 29 of 30 and 17 of 20. The counter-record mutant is
now proved equivalent and replaced, and a new one survives: the line store's
stored flag held at 0 in its early empty flag (``empty_next``), which only
feeds ``axi_idle``. The AXI master's outstanding count is nearly always
nonzero whenever a line is stored, so ``axi_idle`` stays low either way, and
no test yet holds a line in the store with no write outstanding. It is a
listed miss until such a test is written.

On the RTL of the second timing pass (commit "Decide each reorder queue's
start from registered flags") the draw still holds the line-store mutant,
and the same four mutants survive. The barriers run was then given an idle
window. The AXI port is held from the start of a draw of 48 whole lines,
with every earlier response returned, until all the draw's beats are taken
and 200 cycles more, so every line is queued when the port is released.
``axi_idle`` is checked in every cycle, and must be low until the last of
those lines has its response and high in the cycle after it. The window
passes on the design and fails on an ``axi_idle`` that rises one cycle late,
which every other run lets through.

The window does not catch the line-store mutant, and no test at the ports
can. The line store takes a line only while the AXI master refuses one,
which happens only with the master's skid line full or 32 lines
outstanding. The master's count of accepted lines without a response is
therefore at least two when the store takes a line, and does not reach zero
before the store's last line has been accepted, so that count alone keeps
``axi_idle`` low. The store's early empty flag adds nothing to ``axi_idle``,
and with ``empty_next`` tied high every run still passes. The mutant remains
a survivor with this reason.

The line store's ready was then changed so that it takes no line while a
read line is on its output (design review, case 22). The draw changed with
the RTL and again held the line-store tag mutant of the first runs, entry 39
reloaded whenever the write pointer stands there, which shows only when the
store is full from that position. It survived, 28 of 30 and 17 of 20. With
the ready changed, fewer lines were stored in each round of the barriers
run, whose rounds of 4 and 67 lines now filled the store from 48 of its 64
positions, not from position 39. Rounds of 3 and 66 lines fill it from all
64, read from the store's pointers by a probe outside the bench. The
barriers run then fails on that mutant with a line written with no strobe
and two counter lines short of 40 bytes of the image, and the mutant run
gives 29 of 30 and 17 of 20, with the same four survivors as before.

The following table gives the top's figures on both revisions, the second
from the commit that added the window and the last from the commit that
changed the barriers run's rounds.

===================== ======================= ============ ==================
Level                 Top RTL                 All modules  Control logic
===================== ======================= ============ ==================
tropea_so             handshakes registered   29 of 30     17 of 20
tropea_so             second timing pass      29 of 30     17 of 20
tropea_so             line store ready fixed  29 of 30     17 of 20
===================== ======================= ============ ==================
