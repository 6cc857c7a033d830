First synthesis and the tap count
=================================

The first synthesis of the whole block ran at the slow corner with LVT and
SLVT cells, registers kept, at the planned 12 taps (``make synth NTAPS=12``).
It gave 63,895 cells, against the planned 50,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 12 taps
     - Cells at 8 taps
   * - ``u_filter_bank``
     - 37,863
     - 39,218
   * - ``u_combiner``
     - 10,820
     - 7,525
   * - ``u_search``
     - 8,145
     - 7,229
   * - ``u_energy``
     - 4,163
     - 4,153
   * - ``u_regbank``
     - 1,322
     - 
   * - FIFOs, port, resets, top
     - 1,582
     - 
   * - total
     - 63,895
     - 60,991

The filter bank alone exceeds the plan's estimate of 34,000 cells. Its
multipliers dominate: twiddles 8,659, real split 7,975, window 4,871 and band
power 4,123 cells. The filter-bank count at 8 taps comes from a later revision
of that unit, which registers the reorder outputs for timing.

Each tap costs about 830 cells in the combiner and 230 in the search
controller, so the accepted range of 8 to 16 taps spans about 8,500 cells and
cannot reach 50,000. ``NTAPS`` is therefore set to 8, the end of the range
nearest the planned size, and the specification records the corrected size.
Function is neither padded nor cut.

At 8 taps the placed design (``make place``) holds 61,606 cells without taps,
at 52.8% utilization, with core_clk setup slack of +30.5 ps at SS in ``func``
before the clock tree.
