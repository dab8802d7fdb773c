=====================================
Run 01: cell count and LAGS decision
=====================================

The first synthesis of the complete channel RTL (flow script ``flow/scripts/synth.tcl``, slow
Liberty, ABC delay script, Kogge-Stone adders) counted 29,681 cells, 27,784 of them without
buffers and ties, with 4,656 flops and ``LAGS`` = 16. The specification's estimate is 17,000.

The RTL was then synthesized with the same script at five values of ``LAGS``
(``make LEVEL=pat_channel BUILD=build/lags/N synth`` on a copy of ``pat_channel.sv`` with the
parameter changed).

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells
     - without buffers and ties
     - against 17,000
   * - 12
     - 25,002
     - 23,399
     - +47%
   * - 14
     - 26,209
     - 24,545
     - +54%
   * - 16
     - 27,344
     - 25,601
     - +61%
   * - 20
     - 29,767
     - 27,896
     - +75%
   * - 24
     - 31,932
     - 29,945
     - +88%

Each lag costs about 580 cells (two 24-bit accumulators, their dump registers, the lag tap and
its share of the peak search). The count nearest 17,000 within the accepted range 12 to 24 is
at ``LAGS`` = 12, so the default became 12. The waveform ring then holds floor(256/12) = 21
epochs. The bench passes at 12 (``signoff run signoff/vortex_pat.toml --only design,bench``:
17 of 17 items, ``bench_samples_per_cycle`` = 1).

Even at 12 lags the channel is 47% over the estimate. The largest units at 16 lags were the
correlator (8,495 cells), the Kalman filter with its engine (4,747), steering (3,053), the
register bank (2,172) and the CORDIC (1,710). No logic was added or removed to move the count.

The top's own logic synthesized to 15,858 cells (14,820 without buffers and ties, 2,903 flops)
against its estimate of 11,000, with ``pat_channel`` as a black box.

The counts depend on the synthesis script. A quick synthesis of the same RTL at 16 lags with
Yosys's default ABC script gave 19,207 cells, so about 30% of the flow's count comes from its
delay-oriented mapping. The flow keeps that script because the placed timing target was met
with it; a run of the area script through placement was not made.
