# ==========================================================================
# released_bench.txt: revision B's bench runs on the ECO's RTL, expected outcomes
# ==========================================================================
# run                  outcome  first error of a failed run (Tcl regular expression)

test=workload          PASS
test=lists             PASS
test=config            FAIL     section reset values: .*expected read-back address 0x0a value 0x00000103 unknown 0 .*seen read-back address 0x0a value 0x00000105 unknown 0
test=framing           FAIL     section task framing: .*expected error report code 2 type 1 \(tuser 2 tdata 0000000000000012\), seen error report code 2 type 1 \(tuser 2 tdata 0000000000000112\)
test=backpressure      FAIL     section ready held low: .*expected error report code 4 type 3 \(tuser 2 tdata 0000000000000034\), seen error report code 4 type 3 \(tuser 2 tdata 0000000000000234\)
test=core_reset        FAIL     section core reset sweep: .*expected read-back address 0x0a value 0x00000103 unknown 0 .*seen read-back address 0x0a value 0x00000105 unknown 0
test=fabric_reset      FAIL     section fabric reset cases: .*expected error report code 3 type 1 \(tuser 2 tdata 0000000000000013\), seen error report code 3 type 1 \(tuser 2 tdata 0000000000000c13\)
test=both_resets       FAIL     section both resets sweep: .*expected read-back address 0x0a value 0x00000103 unknown 0 .*seen read-back address 0x0a value 0x00000105 unknown 0
test=random,seed=1     FAIL     section random segment 0: .*expected read-back address 0x0a value 0x00000103 unknown 0 .*seen read-back address 0x0a value 0x00000105 unknown 0
test=random,seed=2     FAIL     section random segment 0: .*expected read-back address 0x0a value 0x00000103 unknown 0 .*seen read-back address 0x0a value 0x00000105 unknown 0
