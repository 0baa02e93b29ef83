==========
Own checks
==========

The project's own scripts cover what the sign-off command does not measure
(``make own-bank``, ``make own-top``). Each ends in ``CHECK PASS`` or
``CHECK FAIL`` and was seen to fail on a planted fault: a flop's scan enable
tied low, two chain entries swapped, an open leaf clock net, a signal segment
moved from M6 to M7, a missing input file.

================================ ========================== =========================== =======
check                            bank (on bank-s4)          top                         result
================================ ========================== =========================== =======
scan shift through every chain   12 chains, longest 397,    64 chains, 27,955 flops,    pass
                                 5,541 bits, no mismatch    longest 588, 51,405 bits,
                                                            no mismatch (top-s4)
clock insertion and skew, flat,  260.2 to 282.3 ps,         490.8 to 550.3 ps, skew     pass
SS, late derate                  skew 22.1 ps (from the     59.4 ps over 27,868 pins
                                 bank's pin)                (top-s4)
flat timing func SS              setup +38.6, hold +25.0    setup +38.6, hold +17.9     pass
flat timing func FF              hold +7.6                  hold +8.2                   pass
flat timing shift SS and FF      setup +5,662, hold +8.7    setup +469.6, hold +8.2     pass
layout targets                   utilisation 52.92%, SLVT   SLVT 0.83%, aspect 1.3338,  pass
                                 0.92%, top layer M6        channels 11.928 and
                                                            11.952 um, top layer M7
four-state reset run (RTL)                                  no unknown control output   pass
                                                            in 1,472 samples, 4 resets
ECO budgets on the base top                                 setup -65.3 ps              fail
================================ ========================== =========================== =======

The flat timing and layout figures of the top are from top-b12 (sign-off
output of top-s3); the scan and clock figures from top-b13 (top-s4). The
first four-state run failed, with ``m_feat_tlast``, ``m_map_tlast`` and
``m_map_tuser`` unknown in 321 samples after the first reset; their flops now
have a reset. The ECO budget run is recorded in ``eco_budgets.rst`` and is
work for the ECO revision, not a miss of the base revision.
