=====================================
Project checks seen failing
=====================================

1. Purpose
==========

Each check that the project writes was run once on a bad input, made in a
scratch copy under ``build/`` and never committed, to show that it fails. The
lines below are the checks' own output.

2. Results
==========

The table lists each check, the bad input and what the check printed.

=========================  ==========================================  ===============================================
check                      bad input                                   output
=========================  ==========================================  ===============================================
``model/run_cases.py``     a case with a drained distance of 40        ``FAIL fill_and_cull_wrong step 18 (drain):
                           instead of 30                               distances: expected 40.0, got 30.0``, exit 1
``model/run_cases.py``     a truncated file, an unknown operation, a   ``0 passed, 5 failed``, exit 1
                           misspelt field, a case that checks nothing
``check_vt.py``            a netlist with 37.2% SLVT instances         exit 1
``check_floorplan.py``     rank 2 bank turned to R0                    ``FAIL macro orientation ... do not face each
                                                                       other (R0, R0)``
``check_floorplan.py``     a cell in the keep-out, a pin moved north,  the keep-out, pin-side and chain items fail
                           an SI cut
``check_floorplan.py``     a synchronizer flop swapped to a scan flop  ``synchronizer u_core_reset.u_stage1 is a scan
                                                                       flop``
``four_state.py``          ``response_valid_q`` without its reset      ``FAIL pop_valid core_clk x from edge 75 after
                                                                       release``, ``9 passed, 2 failed``
``four_state.py``          a root whose ``models/`` is missing (the    ``FAIL build/mhc_eco/source/models holds no
                           ECO's source copy before it took models)    SRAM model``, ``0 passed, 1 failed``
``scan_shift.py``          SI pins of chains 2 and 5 swapped           ``starts at port scan_in[5], not scan_in[2]``,
                                                                       ``9 passed, 2 failed``
``scan_shift.py``          one SI cut in chain 4                       ``u_stack.test_tcull_q[0]_reg/SI is open``,
                                                                       ``FAIL 700 of 8731 scan flops are in no chain``
``scan_shift.py``          a clock gate's SE tied to 0                 ``FAIL 1 SE pins are not driven by scan_en``,
                                                                       ``7 passed, 4 failed``
``place.tcl``              an SDC port pattern that matches nothing    ``STA-0366 port 'drain_bogus*' not found``,
                                                                       exit 1
``eco_diff.py patch``      a patched netlist whose ``launch_valid``    ``launch_valid_spare, driven by port
                           port is renamed                             launch_valid_spare, has no net of the same
                                                                       function in the database``, exit 1
``eco_diff.py patch``      the patched netlist given as the base       ``the database does not implement the base
                                                                       netlist (1 missing, 0 extra, 1 different)``,
                                                                       exit 1
``eco_diff.py`` proof      the base database against the patched       ``the changed endpoints are not proved
                           netlist                                     equal``
``eco_diff.py patch``      the clock tree's copy of                    ``(0 missing, 0 extra, 0 different, 1 gate
                           ``u_insert.u_hit_gate`` given another       copies apart)``, ``copy differs from
                           gate's enable in F3's database dump         pin:u_insert.u_hit_gate.u_icg/ENA``, exit 1
``reroute.tcl`` guides     a new buffer's output net, made before      ``1 changed nets have no global route guides:
                           the incremental router started and marked   bufA_net``; with the net made again while the
                           by one pin off and on (F3's 5_route.odb)    router runs: ``all 4 changed nets have them``
``settings.tcl``           the kit's RC script without its M6 line,    ``signal estimates: 6 of 7 kit figures found
                           read by ``set_signal_estimates`` on a       in setRC.tcl``; on the kit's own script the
                           one-buffer design                           figures are scaled without an error
``make probe``             the bench's white-box checks on the RTL     ``BENCH FAIL test=core_reset ... core answered
                           before ``8062adc``, whose core answers a    one counter read request 2 times, rewriting
                           read request again after a short core       its read data``, ``FAIL probe core_reset``,
                           reset                                       exit 2; on ``8062adc``: ``PASS probe
                                                                       core_reset``
``make formal``            ``mhc_apb`` with a reset flag synchronizer  ``prove_flag_four``: ``BMC failed!``, an
                           of four flops instead of two                assertion fails at step 517 and the task
                                                                       ends ``DONE (FAIL, rc=2)``, as the make
                                                                       target requires
``eco_repair.tcl``         clock pin slew of R4's routed ECO before    ``Clock pins over 60.0 ps at slow: 13 on 1
                           its first round, with two ECO wires beside  nets, worst 62.4 ps``, and the round routed
                           one clock gate's leaf net                   8 ECO nets again
=========================  ==========================================  ===============================================

3. A real fault
===============

``four_state.py`` also failed on the committed RTL: ``pop_empty`` was unknown
from the fourth reset edge on, because the response buffer's ``empty_q`` had
no reset branch. The flag is now cleared with the domain, and the check
passes (``11 passed, 0 failed``).
