3b5ee4f56e4c237eb7701cf0e9a87a338bc5426131ad9182d86e828d1bba27e8  6_final.def
a3127478be84e52da5d3784ccc7a21ad72c25c527f847624169e815f5e66a2b1  6_final.v
1e1afb9a1c1b0ab3483a11d83f74d6af1c4433dc6cb29c4948f94a64123f608f  6_final.odb
a6f17df6c382a5a34c0a5cb20fc0dbdf1d0e090fa419d945fb1c89d3542d767b  scan_chains.txt
