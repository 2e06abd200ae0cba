Sabzevar-LPM integration notes
==============================

These notes are for the owner of the chip level that places two copies of
Sabzevar-LPM, one per packet pipeline. The ports and registers are in the
interface document.

Clocks
------

``clk`` runs at 1.06 GHz (943 ps) and ``axi_clk`` at half that rate, with its
rising edges aligned to every other rising edge of ``clk``. The two domains
exchange data on timed one-cycle paths with no synchronizers, so the skew
between the two clock ports is part of every such path.

============================================= ===========
Requirement at the block's clock ports        Value
============================================= ===========
Skew between ``clk`` and ``axi_clk``, either  30 ps max
direction, at every corner
Duty cycle of ``clk``                         50 %
Scan shift frequency, both ports              100 MHz
============================================= ===========

The block's constraints add the 30 ps to the setup and hold uncertainty of
every path between the two clocks (60 ps for setup and 38 ps for hold), so a
chip that keeps the skew within 30 ps needs no further margin on those paths.
A larger skew needs a new sign-off of the block.

Resets
------

Both resets are asynchronous at the ports and synchronized inside the
block. After power-up both must be asserted, ``rst_n`` for at least 4
cycles of ``clk`` and ``axi_rst_n`` for at least 4 cycles of ``axi_clk``,
with both clocks running. Either can later be asserted alone; the interface
document says what each does. After a core reset the tables are still in
the SRAMs but lookups are disabled until software sets LOOKUP_ENABLE, and an
update cut short by the reset must be repeated. After power-up and after
scan test the tables hold random data and must be cleared (COMMAND 2) and
reloaded.

Port timing
-----------

The block is timed with these external budgets, counted from the mean clock
arrival at the block's port registers:

============================ ===================== ===================
Ports                        Input delay, max      Output delay, max
============================ ===================== ===================
``keyN_*``                   380 ps                380 ps
``resN_*``                   425 ps                425 ps
``s_axi_*`` (on ``axi_clk``) 940 ps                940 ps
``scan_*`` (shift only)      4.0 ns                4.0 ns
============================ ===================== ===================

Each input is driven by the equivalent of a BUFx4 cell, and each output
drives 8 fF.

Scan
----

The block has twelve scan chains with their own pins, listed in the
interface document. The chip's test controller must drive ``scan_en`` and
``scan_mode`` to 1 in shift and to 0 in functional mode. No SRAM is written
while ``scan_en`` is 1.
