Run 12: the frozen RTL, and a chain traced through a clock inverter
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of 9c6fcec,
the first run of the RTL frozen at 5f1fa67 (lines 0 and 1 no longer wait for
lane requests). The sign-off command passed every check and recorded its
figures in ``runs/signoff.csv``. Of the own checks, only the floorplan and
scan check failed, in this run and in CI on the same commit:

::

   FAIL chains traced: 16 chains from scan_in[i] to scan_out[i];
        ['chain 1 does not reach scan_in[1] (99 flops back from scan_out)']
   FAIL chain membership: 10573 scan flops, 9984 in chains, 0 flops without scan

Tracing chain 1 back from ``scan_out[1]`` by hand stopped at
``rebuffer1664``, a CKINVDCx20 cell that timing repair had put on the chain as
a plain inverter. The check followed only BUF, HB and INV cells, while the scan
flush, which passed, already followed CKINV cells. The chain itself was whole.
The check now follows CKINV cells too (6af8e97), and on the same layout reads:

::

   PASS chains traced: 16 chains from scan_in[i] to scan_out[i]
   PASS chain membership: 10573 scan flops, 10573 in chains, 0 flops without scan
   PASS chain balance: core chains of 688 to 717 flops
