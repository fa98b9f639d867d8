place-03: both levels placed within the period
==============================================

RTL of commit 0adaafe (the long paths of place-01 shortened), flow with the
setup repair in func mode that place_detail.tcl gained after place-01. The
partition's timing view at the top is the trial view written from its own
placement, with an ideal clock.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - utilization
     - WNS before repair
     - WNS
     - TNS
   * - vrc_bank
     - 26,837
     - 47%
     - not recorded
     - +44.6 ps
     - 0
   * - batna_vrc
     - 33,090
     - 66% (partitions counted)
     - -47.0 ps
     - +26.9 ps
     - 0

The top's first try at this stage stopped with RSZ-0025 (max utilization
reached): the repair was capped at 60% while the top's utilization counts the
four partitions and stands at 66%. The cap was taken out; the repair then
resized four cells, three of them by threshold voltage. The worst path left at
the top is the bank 0 scan_out pin to the east-edge scan_out port, a 300 um
wire in func mode, and in the partition it is the lk_sweep output register::

   u_bank0/scan_out[2] (vrc_bank)          218.0
   wire13790/Y (BUFx10_ASAP7_75t_R)         283.4
   ...
   scan_out[2] (out)                                 slack 26.9

Neither level uses SLVT cells yet. Pictures: place-03-vrc_bank.png and
place-03-batna_vrc.png.
