.. ===========================================================================
.. top_channels.rst : trial runs top-25 and top-26, SRAM pin channels
.. ===========================================================================

=======================================================
Runs top-25 and top-26: the reorder SRAMs' pin channels
=======================================================

Run top-23's global route after the tree overflowed by 1,951, nearly all of
it horizontal. Read in 10 um bins, the overflow stands in narrow columns at
the four pin channels between each queue's SRAM pair and in the cell strips
below them, as listed below (run top-23, 8_grt, horizontal overflow; x and y
in um from the die's lower-left corner).

::

    y\x   120  160  170  210  220  290  300  310  360
    200    12    0    5    0    0   76   20    1    2
    180    11   10    4    7    1   86   10    4   32
    160     3   30   43   20   14   49   25   19    9
    140     1   45   62   39   12   10   29   24    0
    130     0   45  100   16    2    3   12    7    0

Each channel is 20.6 um wide and holds the pins of two SRAMs, about 1,040
signal pins in all, and the placer had filled it with the queue's own
cells. The nets through the overflowing cells were classified by the
registers within six cell levels on either side (a script on run top-23's
8_grt database). The largest classes are the SRAM read data into the merge
chain (17%), the merge chain itself (10%), the landing registers into the
SRAM write data and the staging register (6%), and the descriptor arrays
with their gated clocks (about 10%). The word metadata arrays carry under
2%.

1 Trials
========

Two placements tested the channels as the cause, both from the synthesis of
main at commit 245d584 with run cluster-23's views, on 4 threads each, and
judged by the congestion estimate after detailed placement (5 rip-up rounds,
as in run top-23).

* Run top-25 keeps the SRAM row and clears each channel of cells. Global
  placement with a blockage over the channels diverged twice (GPL-0307,
  also with ``-max_phi_coef 1.04``), so the blockages were lifted for global
  placement, and the channel rows with their taps were removed before the
  legaliser.
* Run top-26 starts the SRAM row at x = 20 um in the west zone, which widens
  each channel to 33.1 um, and clears the channels as run top-25 does.

2 Result
========

Both trials are worse than run top-23, as the table below shows.

============================== ============= ============= =============
Figure after placement         top-23        top-25        top-26
============================== ============= ============= =============
channel width (um)             20.6          20.6, empty   33.1, empty
congestion estimate            1,248         6,292         15,813
horizontal / vertical          1,207 / 41    3,616 / 2,676 13,312 / 2,501
setup, flow mode (ps)          -88.4         -93.0         -90.5
============================== ============= ============= =============

Cleared channels push the queue's cells into heaps at the channel mouths,
where the pin nets and the strip's own traffic then meet, and the vertical
overflow rises from 41 to about 2,600. Moving the row west puts queue 2's
high SRAM across the 8 um gap between the partition pairs (x 240 to
248 um), which then overflows by up to 1,998 in a 20 um bin. Neither change
is kept. The queue's cells belong next to the pins they drive, so the fix
has to come from the routing resources or the traffic, not from the
placement of the channels.

Not run: the tree, routes and sign-off on either placement.
