Cell count against the unit budget
==================================

The specification's instance and area budget was set before the first
synthesis. This record holds it against trial-3 (RTL at a6a3d59), counted
after placement with repair and before the clock tree. Instances are standard
cells without taps and fill. Each unit's row leaves out the units listed
separately.

.. list-table::
   :header-rows: 1

   * - unit
     - instances (budget)
     - flip-flops (budget)
     - cell area um2 (budget)
   * - FP32 adder lanes, 16
     - 32,226 (29,000)
     - 7,717 (5,000)
     - 4,716 (5,400)
   * - banks, 16 slices
     - 4,573 (12,000)
     - 1,232 (3,000)
     - 747 (2,000)
   * - lane-to-bank crossbar and transpose
     - 5,889 (4,000)
     - 634 (900)
     - 697 (800)
   * - bank-to-lane crossbar
     - 7,836 (5,500)
     - 1,024 (1,100)
     - 1,017 (1,100)
   * - fragment ingress and queue
     - 13,800 (13,000)
     - 6,487 (5,900)
     - 2,966 (2,900)
   * - drain and packing
     - 15,251 (10,000)
     - 3,988 (4,400)
     - 2,430 (2,200)
   * - control and crossings
     - 584 (1,500)
     - 180 (300)
     - 95 (300)
   * - top-level repair buffers
     - 158
     - 0
     - 11
   * - total
     - 80,317 (75,000 without the tree)
     - 21,262 (20,600)
     - 12,679 (14,700 without the tree)

With the 36 macros that is 80,353 placed instances, against the planned
80,000. Synthesis gave 73,049 cells and 21,082 registers, so placement added
about 7,300 repair buffers. ``LANES`` stays at 16: with 8 lanes each lane
would serve two banks, which removes about 16,000 instances of adders and
puts the block near 64,000, farther from the plan.

The adder lanes carry more flip-flops than budgeted, because each lane keeps
its operand, tag and three adder stages, the write register and two history
registers (about 480 flip-flops a lane). The drain is over in instances by
the 528-bit egress queue of seven slots. The banks are well under budget
because the hold buffers that the budget allowed for (about five on each
shared write net) come only with hold repair after the clock tree. Cell area
is under budget in total, so the outline, sized from the netlist at 63%, does
not grow.
