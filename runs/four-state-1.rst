Run four-state-1: four-state reset check
========================================

``scripts/four_state.sh build/pupil_tracker/1_synth.v`` simulated the
synthesized netlist in Icarus with every flop and macro word starting
unknown, the kit's RVT cell models (and LVT and SLVT copies made at run time),
and the project's plain-write macro models. rst_n and ring_rst_n were held low
for their minimum lengths while tap_tms was high for five tck cycles, and the
control outputs (evt_ready, res_valid, cam_out_valid, ring_ack, tap_tdo_en and
the four tap_bsr controls) were checked after release and in every cycle of
the initialization pass.

::

   four-state: resets asserted, TMS high
   four-state: waiting for the initialization pass
   FOUR-STATE PASS

With ``+no_tms_reset`` the same run fails, as it must:

::

   FOUR-STATE FAIL during initialization: control outputs {...} = 0000x0x0x

The final netlist, with scan stitched, has not been checked yet.
