# Testbench runs outside sign-off's own

# Checks that CI and make signoff add
CI_BENCH_CHECKS :=
SIGNOFF_BENCH_CHECKS :=
