.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=====================
teds_demod: Run Table
=====================

1. Runs
=======

Each run that decided something has a record beside this file. The next table
lists them. Timing is at ss (1.60 V, 100 C) with scan flops, clock gates, 5%
derates and 0.36 ns setup uncertainty, with ideal clocks and placement
parasitics. Hold is at ff. No run has reached detailed routing, so there is
no DRC count yet.

.. table:: Runs

   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======
   Run   Commit   Width (CW)  Stage reached        WNS ns    TNS ns     Hold ns   Overflow        DRC  Area um2    Cells
   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======
   r01   0dfcefa  10, 12, 14  synthesis            --        --         --        --              --   350,000 to  60,951 to
                                                                                                         429,000     77,222
   r02   74fd152  12          detailed placement   -2.260    -22.5      +0.079    457,303 (GR)    --   512,105     69,822
   r03   7922d85  10          global placement     --        --         --        --              --   399,493     66,098
   r04   4129d8d  10          detailed placement   -0.033    -0.0       +0.070    not run         --   444,813     66,098
   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======

The function checks of the testbench and mutants are in record r05.

Area is standard-cell area. In r01 and r03 it is the synthesized or scan
netlist before repair, in r02 and r04 it is after repair and detailed
placement. Cells
are the synthesized netlist's count.
