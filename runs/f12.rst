Run f12: the first RTL of release 1.4
======================================

Commit 853607f puts clock gates on the register map, the SPI, the receive
FIFO and the channel counters (43 gates, 96 in all, every one open in scan).
It was merged at b9b6d0b and run through ``make finish`` with the settings of
run f11 (run f12). Run f14 took the same RTL through the flow with the
settings of release 1.3 (``flow/config.mk``, ``tools/tools.mk`` and
``flow/eco_hold.tcl`` of f1aceb0), so that the two tell what the flow's
changes are worth on 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - f14 (1.3's flow)
     - f12
   * - Setup, slow corner, func and bist
     - +0.540 ns
     - +0.622 ns
   * - Hold, fast corner
     - +0.109 ns
     - +0.109 ns
   * - Core power
     - 31.088 mW
     - 29.640 mW
   * - Clock power (sign-off's group)
     - 5.217 mW
     - 3.897 mW
   * - Clock tree buffers, power
     - 1,056, 4.954 mW
     - 1,015, 3.636 mW
   * - Tree wire of clk
     - 146.8 mm
     - 126.7 mm
   * - Hold buffers, power
     - 1,125, 0.294 mW
     - 1,163, 0.299 mW
   * - Repair buffers of placement, power
     - 5,429, 1.512 mW
     - 5,605, 1.566 mW
   * - Sequential power
     - 12.230 mW
     - 12.125 mW
   * - Placed cells, wire
     - 43,565, 2.580 m
     - 44,067, 2.585 m

At 1.3's flow settings the gates take 5.9 mW off the registers and 1.8 mW
off the clock tree (f14 against f10's 18.13 and 6.72 mW). On 1.4's RTL the flow's
changes save 1.45 mW, 1.32 mW of it in the tree, and gain 82 ps of setup.

The tree now spends most where no gate stops it. Traced from the clock pad
through the tree's buffers in f12's netlist, the part ahead of any gate has
335 buffers and 1,963 sinks and takes 3.19 mW, while the 80 gates of ``clk``
and the 589 buffers behind them take 0.46 mW. The tree of ``clk`` has
126.7 mm of wire, against 96.0 mm for 1.3's RTL at the same settings (trial
x8 of run f11), since each gated group is a tree of its own.

The worst setup path is again the scan input ``rx_data[7]`` into a scan
flop's SCD pin, timed in ``func`` against its 10 ns bound (+0.622 ns), and the
worst path of ``clk`` is a code memory read into its collar (+0.649 ns), where
the memory's clock arrives 0.25 ns after the collar's.

The repair after routing added 482 hold buffers, 1,163 in all, although the
routed layout met hold at +0.042 ns and only 18 ends missed the 0.1 ns margin.
Run f13 takes that up.

What was not run
----------------

Only sign-off's power check ran on f12 and f14.
