Runs
====

One row per run that decided something. Slacks are at the slow corner in
ns; area is the standard-cell area in mm2.

===  =======  ===============  ======  ======  ======  ========  ===  =====  ==============================
Run  Commit   Stage reached    WNS     TNS     Hold    Overflow  DRC  Area   Record
===  =======  ===============  ======  ======  ======  ========  ===  =====  ==============================
001  873fef3  synthesis        +0.06   0       n/a     n/a       n/a  1.278  ``001-first-synthesis.rst``
002  e96c59e  placement        -0.088  -0.696  n/a     n/a       n/a  1.487  ``002-first-placement.rst``
002  e96c59e  clock tree       +0.153  0       n/a     n/a       n/a  n/a    ``002-first-placement.rst``
004  6eb99f3  placement        +0.130  0       n/a     n/a       n/a  1.479  ``004-reset-trees.rst``
004  6eb99f3  clock tree       +0.350  0       n/a     n/a       n/a  n/a    ``004-reset-trees.rst``
005  9315f8c  placement, scan  -0.014  -0.014  n/a     n/a       n/a  n/a    ``005-scan-stitching.rst``
006  f21a581  global route     +0.391  0       +0.229  450       n/a  n/a    ``006-global-route-trial.rst``
007  ad31781  GDS, sign-off    +0.177  0       -0.477  6         0    1.509  ``007-routing.rst``
008  a2c473f  GDS, sign-off    +0.401  0       +0.041  6         0    1.518  ``008-signoff.rst``
009  958d184  GDS, sign-off    +0.401  0       +0.041  6         0    1.518  ``009-signoff-open.rst``
010  c7297b9  GDS, sign-off    +0.125  0       +0.040  0         0    1.515  ``010-signoff.rst``
011  3a33fbc  GDS, sign-off    +0.125  0       +0.040  0         0    1.515  ``011-rebuild.rst``
012  15b5803  GDS, sign-off    +0.125  0       +0.040  0         0    1.515  ``012-signoff.rst``
013  393334f  views read back  n/a     n/a     n/a     n/a       n/a  n/a    ``013-view-readback.rst``
014  84a45c1  formal, RTL      n/a     n/a     n/a     n/a       n/a  n/a    ``014-duration-floor-proof.rst``
015  619de02  GDS, sign-off    +0.125  0       +0.040  0         0    1.515  ``015-closure.rst``
016  b12925c  GDS, release     +0.125  0       +0.040  0         0    1.515  ``016-release-faults.rst``
017  230b460  GDS, release     +0.125  0       +0.040  0         0    1.515  ``017-release.rst``
018  ab03d72  GDS, timing      +0.271  0       +0.035  n/a       n/a  n/a    ``018-scan-input-clocks.rst``
019  230d14c  ECO, 7 checks    +0.125  0       +0.112  n/a       0    1.516  ``019-eco.rst``
020  f0a2216  GDS, sign-off    +0.271  0       +0.108  1         0    1.520  ``020-signoff.rst``
021  f0a2216  x4, sign-off     +0.175  0       +0.095  0         0    1.885  ``021-x4-signoff.rst``
022  3d1cef9  GDS, sign-off    +0.271  0       +0.108  1         0    1.520  ``022-rebuild.rst``
023  b45099f  GDS, sign-off    +0.271  0       +0.108  1         0    1.521  ``023-extraction.rst``
023  b45099f  x4, 29 of 30     +0.175  0       +0.112  0         0    1.887  ``023-extraction.rst``
024  b6223c9  GDS, release     +0.271  0       +0.108  1         0    1.521  ``024-release-1.1.rst``
024  b6223c9  x4, release      +0.175  0       +0.112  0         0    1.887  ``024-release-1.1.rst``
025  133fa1f  ECO record       +0.263  0       +0.108  n/a       n/a  1.522  ``025-table-hold-eco.rst``
025  133fa1f  x4 ECO record    +0.175  0       +0.112  n/a       n/a  1.888  ``025-table-hold-eco.rst``
026  c84c2e3  ECO, release     +0.263  0       +0.108  n/a       0    1.522  ``026-release-1.2.rst``
026  c84c2e3  x4 ECO, killed   n/a     n/a     n/a     n/a       n/a  n/a    ``026-release-1.2.rst``
026  c84c2e3  x4 ECO, release  +0.175  0       +0.112  n/a       0    1.888  ``026-release-1.2.rst``
027  5bcc202  ECO, release     +0.263  0       +0.108  n/a       0    1.522  ``027-release-1.2-pslverr.rst``
027  5bcc202  x4 ECO, release  +0.175  0       +0.112  n/a       0    1.888  ``027-release-1.2-pslverr.rst``
028  577f2cb  power split      n/a     n/a     n/a     n/a       n/a  n/a    ``028-power-baseline.rst``
028  577f2cb  x4 power split   n/a     n/a     n/a     n/a       n/a  n/a    ``028-power-baseline.rst``
029  5bcc202  area estimate    n/a     n/a     n/a     n/a       n/a  n/a    ``029-area-check.rst``
030  e92ec1c  GDS, power       n/a     n/a     n/a     n/a       n/a  n/a    ``030-power-trial.rst``
030  e92ec1c  x4 GDS, power    n/a     n/a     n/a     n/a       n/a  n/a    ``030-power-trial.rst``
031  ebdec84  ECO, 3 checks    +0.108  0       +0.108  n/a       n/a  n/a    ``031-eco-scaling-and-power.rst``
032  421efdc  GDS, record      +0.243  0       +0.106  n/a       0    1.564  ``032-release-2.0-record.rst``
032  277a6c7  x4 GDS, record   +0.265  0       +0.102  n/a       0    1.934  ``032-release-2.0-record.rst``
033  7de76b7  GDS, release     +0.243  0       +0.106  1         0    1.564  ``033-release-2.0.rst``
033  7de76b7  x4, release      +0.265  0       +0.102  1         0    1.934  ``033-release-2.0.rst``
034  b3f23f5  ECO, record      +0.243  0       +0.107  n/a       0    1.564  ``034-saturating-counts-record.rst``
034  b3f23f5  x4 ECO, record   +0.265  0       +0.102  n/a       0    1.934  ``034-saturating-counts-record.rst``
035  268bd83  ECO, release     +0.243  0       +0.107  n/a       0    1.564  ``035-release-2.1.rst``
035  268bd83  x4 ECO, release  +0.265  0       +0.102  n/a       0    1.934  ``035-release-2.1.rst``
036  1a86a52  GDS, record      +0.147  0       +0.108  n/a       0    1.555  ``036-release-3.0-record.rst``
036  1a86a52  x4, clocks fail  +0.183  0       +0.106  n/a       0    1.935  ``036-release-3.0-record.rst``
036  424a1a2  GDS, record      +0.122  0       +0.103  n/a       0    1.556  ``036-release-3.0-record.rst``
036  424a1a2  x4, slack fail   -0.183  -1.446  n/a     n/a       n/a  n/a    ``036-release-3.0-record.rst``
036  928018e  x4 GDS, record   +0.088  0       +0.105  n/a       0    1.937  ``036-release-3.0-record.rst``
037  9aec594  GDS, no lock     +0.122  0       +0.103  n/a       0    1.556  ``037-release-3.0.rst``
037  9aec594  GDS, release     +0.122  0       +0.103  n/a       0    1.556  ``037-release-3.0.rst``
037  9aec594  x4 GDS, release  +0.088  0       +0.105  n/a       0    1.937  ``037-release-3.0.rst``
038  f605eba  ECO, setup fail  +0.043  0       +0.111  n/a       n/a  n/a    ``038-release-3.1-record.rst``
038  daf7889  GDS, record      +0.145  0       +0.104  n/a       0    1.559  ``038-release-3.1-record.rst``
038  daf7889  x4, clocks fail  n/a     n/a     n/a     n/a       n/a  n/a    ``038-release-3.1-record.rst``
038  a9c076d  GDS, record      +0.185  0       +0.106  n/a       0    1.571  ``038-release-3.1-record.rst``
038  a9c076d  x4 GDS, record   +0.213  0       +0.108  n/a       0    1.935  ``038-release-3.1-record.rst``
039  6eb7cce  GDS, release     +0.185  0       +0.106  n/a       0    1.571  ``039-release-3.1.rst``
039  6eb7cce  x4 GDS, release  +0.213  0       +0.108  n/a       0    1.935  ``039-release-3.1.rst``
===  =======  ===============  ======  ======  ======  ========  ===  =====  ==============================

Hold, overflow and DRC count are reported from routing on. The synthesis
slack is the synthesis tool's own estimate. From run 007 on, slacks are the
sign-off's, the worst over both modes and all corners, overflow is the
global route's final count of tracks over the reserve, and DRC counts the
kit's deck markers in the sign-off.
