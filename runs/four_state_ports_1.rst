Four-state simulation at the partition's ports
==============================================

A copy of ``rtl/partition/tfp_partition.sv`` without its line ``assign scan_out = '0;`` passed every test of
``make ci``. This record gives the test added for it, what it checks, and the runs that show it passing on the RTL
and failing on that copy and on four other bad inputs. No RTL changed. The layouts and the sign-off runs of the
development build (P8 and C14) do not change.

1. Why no test saw the fault
----------------------------

* The locked testbench drives and watches the top's ports only. The top's RTL leaves each partition's
  ``scan_out`` unconnected and drives its own ``scan_out`` low until scan insertion, so a partition's
  ``scan_out`` reaches no port that the bench sees.
* The bench runs in Verilator, in two states. Run as the sign-off command runs it (``+verilator+seed+1``, no
  random reset), a Verilator model reads an output with no driver as 0, which is the value of the removed tie.
  The partition's ``signoff run --only design,bench`` on a tree without the line passes both (14 and 15 items,
  ``four_state_ports_1/bench_no_tie.txt``).
* The four-state simulation of the RTL (``make four-state``, in Icarus Verilog) ran only the top, was part of
  ``make checks`` and not of ``make ci``, and sees the same top ports. On the faulty copy it passes
  (``four_state_ports_1/make_four_state_no_tie.txt``, its first five lines).

An undriven ``scan_out`` shows in a four-state simulation as X, and in the netlist as an output with no driver
until the flow stitches the chains.

2. The test
-----------

``scripts/four_state_partition_tb.sv`` instantiates ``tfp_partition`` on its own, with ``CONTEXTS`` set from the
command line, and ``scripts/four_state.py --level partition --contexts N`` builds and runs it in Icarus Verilog. At
every falling clock edge from the second edge of the power-on reset it checks that ``dispatch_ready``,
``result_valid``, ``mgmt_request_ready``, ``mgmt_response_valid`` and ``scan_out`` are known, that ``scan_out`` is
low ("Chaiya-TFP interface", Partition ports, now says that the partition's ``scan_out`` is driven low in the RTL
until scan insertion, as it says for the top's), and that ``result_data``, ``mgmt_response_data`` and
``mgmt_response_error`` are known whenever their valid is 1. It runs four windows: power-on reset then management
writes and reads and 24 descriptors; a core reset in mid-traffic; shift with ``test_mode`` and ``scan_enable``
high, random ``scan_in`` and one capture cycle; and a reset back to function mode with traffic. A window fails
if any sample fails, if it took no sample, or, outside shift, if it carried no result or no management response.
The check also fails unless the context array was elaborated with the ``CONTEXTS`` asked for (it prints the width
of the array's occupied vector), and it fails on a time-out, an unparsed line, a missing
file or tool, or a simulation that did not finish.

``make four-state`` now runs the top's simulation and the partition's at ``CONTEXTS`` 4 and 12 (the ends of the
range that the specification allows; 12 is what the top instantiates), makes all three and fails if any failed.
``make ci-function`` runs it first, so ``make ci`` and ``.ci/run`` run it. It takes about 8 s.

Icarus Verilog 13 returns 1 for ``$isunknown`` of a concatenation of known values (seen here on a two-signal
test), so the bench tests each output on its own.

3. Runs
-------

All runs on commit 8ed2c4f's RTL, with the scripts of this change.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Lines
   * - the RTL, ``make four-state``
     - exit 0; top 4 windows PASS; partition at 4 and 12: 4 windows PASS each, 392, 394, 129 and 358 cycles
       with 0 unknown and 0 with ``scan_out`` high, 24, 33, 0 and 8 results, 3, 1, 0 and 1 management responses
     - ``four_state_ports_1/make_four_state.txt``
   * - no ``scan_out`` tie (the reported fault), ``make four-state``
     - exit 2; top PASS; partition at 4 and 12: all 4 windows FAIL, ``scan_out`` unknown in every sample
     - ``four_state_ports_1/make_four_state_no_tie.txt``, ``bad_no_tie.txt``
   * - ``scan_out`` tied high
     - exit 1; all 4 windows FAIL, ``scan_out`` not low in every sample
     - ``four_state_ports_1/bad_tie_high.txt``
   * - the register of ``mgmt_response_error`` removed
     - exit 1; 3 windows FAIL, each management response with unknown data
     - ``four_state_ports_1/bad_no_error_register.txt``
   * - ``result_valid`` tied low
     - exit 1; 3 windows FAIL, no result carried
     - ``four_state_ports_1/bad_no_results.txt``
   * - the bench without the ``CONTEXTS`` override, asked for 4
     - exit 1; the context array has 12 entries
     - ``four_state_ports_1/bad_no_parameter.txt``

The same fault at the top (``tfp_cluster.sv`` without its ``scan_out`` tie) was already caught by the top's
four-state simulation, in every window (``four_state_ports_1/cluster_no_tie.txt``); that simulation now runs in
``make ci`` as well.

4. CI
-----

``.ci/run`` on a clean clone of commit 2df5c63, with an empty HOME, passed in 933 s (``ci-flow exit 0, ci-function
exit 0``). Its function log shows the three four-state simulations passing with the figures of section 3, then the
sign-off runs of both levels passing ``design``, ``bench``, ``coverage`` and ``mutants`` (survivors top 1 and 98,
partition 0 and 29, as listed before).

5. Open
-------

* The top's four-state simulation samples the top's ``scan_out`` in function mode only, and checks it for
  unknown values, not that it is low. The locked bench's shift run watches the top's ``scan_out`` in shift.
* The partition's simulation drives only a light load (at most 32 descriptors a window), which does not fill the
  context array, so its windows give the same figures at ``CONTEXTS`` 4 and 12.
