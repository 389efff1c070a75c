# ==========================================================================
# released_bench.txt: released bench runs on the ECO's RTL, expected outcomes
# ==========================================================================
# run                  outcome  first error of a failed run (Tcl regular expression)

test=workload          PASS
test=lists             PASS
test=config            FAIL     section reset values: .*expected read-back address 0x0a value 0x00000000 unknown 1 .*seen read-back address 0x0a value 0x00000103 unknown 0
test=framing           FAIL     section short packet framing: .*expected error report code 3 type 3 .*seen error report code 5 type 3
test=backpressure      FAIL     section ready held low: .*expected error report code 4 type 3 .*seen error report code 5 type 3
test=core_reset        FAIL     section core reset sweep: .*expected error report code 4 type 3 .*seen error report code 5 type 3
test=fabric_reset      PASS
test=both_resets       FAIL     section both resets sweep: .*expected error report code 4 type 3 .*seen error report code 5 type 3
test=random,seed=1     FAIL     section random segment 6: .*seen error report code 5 type 3
test=random,seed=2     PASS
