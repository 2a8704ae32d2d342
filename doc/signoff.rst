Sign-off
========

The design is signed off at two levels. The installed ``signoff`` command
judges each level against its configuration in ``signoff/``, the lane
first, since the top's run needs a passing run of the lane on the same GDS
and RTL. The project's own scripts then cover what the command does not
measure: scan shift, the state after reset, timing across both levels,
the memory BIST on the routed netlists, and the floorplan targets. The
design is signed off when one run of ``make signoff`` gives SIGNOFF PASS at
both levels and every script passes.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff``
     - builds both levels to GDS and the lane's views, runs the command on
       the lane and then the top, then every script below
   * - ``signoff run signoff/trace_lane.toml``
     - the lane's whole run, reports in ``build/signoff/trace_lane``
   * - ``signoff run signoff/trace_compressor.toml``
     - the top's whole run, after the lane's
   * - ``make scan-shift reset-x reset-x-rtl flat-timing flat-timing-signoff gate-bist targets``
     - the own scripts alone, on the routed levels in ``build/``

A whole run on eight cores takes about 20 minutes for the lane and 35 minutes
for the top, most of it in DRC. Each script takes under a minute. The
results of each script are under ``build/verify/``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - passes when
   * - ``scan-shift``
     - traces every chain of the routed netlists from ``scan_in`` to
       ``scan_out`` and shifts a random pattern through all of them at once
       with the cells' models, the lane alone and the top with four lanes
     - 8 chains at each level, none over 500 flip-flops, every flip-flop on
       a chain, and every bit out equal to the bit in, delayed by the
       traced length
   * - ``reset-x``, ``reset-x-rtl``
     - holds ``rst_n`` low from an unknown state, with the clock running,
       then releases it, on the routed netlists and the RTL
     - no control output (``lane_idle``, ``drop_strobe``, ``rec_valid``,
       ``bist_fail``, ``hreadyout``, ``hresp``, ``irq``) is unknown in the
       16 cycles after reset
   * - ``flat-timing``
     - links the top with the lane's netlist in all four lanes, reads each
       lane's parasitics at its instance, and times func, shift and bist at
       the slow and the fast corner, each in a run of its own
     - setup and hold slack not negative, no unconstrained endpoint, and
       every driven net annotated
   * - ``flat-timing-signoff``
     - the same on each corner's own extraction from the whole runs
     - as above
   * - ``gate-bist``
     - starts the march over AHB-Lite on the routed netlists of the top and
       the four lanes and reads the 16 fail flags
     - all 16 macros pass in under 6,000 cycles
   * - ``targets``
     - lane utilization, channels, outline, scan chains, and clock arrival
       at the port registers of each level
     - lane utilization 54 to 58% at placement, channels at most 40 um,
       aspect ratio 1.5 to 1.7, 8 chains of at most 500 a level, and every
       port register within the 225 ps setup uncertainty of the mean
       arrival that the port budgets count from

Each script has a target that runs it on bad inputs (``scan-shift-bad``,
``reset-x-bad``, ``flat-timing-bad``, ``gate-bist-bad``, ``targets-bad``),
which passes only when the script fails on each of them for the expected
reason. The bad inputs are in ``tests/cases/`` or are written by the script
from a copy of the routed netlist.

Utilization is judged on the placed lane, after the scan swap and before
the clock tree, where the floorplan sizes the core for 56%. The routed
figure with the clock tree and the repair buffers is printed beside it. A
channel is the strip between two lanes, or between a lane and the spine.
The spine's edges are those of the placement blockages that the floorplan
puts in the channels beside the north lanes, since merge registers may
stand in the south channels.

What is not checked
-------------------

The simulations run the kit's cell models without timing, so they check
function and not races in shift. Capture in scan mode is not simulated, and
no test patterns are generated. The SRAMs and clock gates are the
project's behavioural models. The flow's own extraction serves both corners
in ``flat-timing``, and ``flat-timing-signoff`` reads the command's
extraction, whose maximum and minimum RC scale the nominal capacitance by
1.12 and 0.88.
