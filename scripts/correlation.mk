# Flow timing against sign-off's

# Checks that CI and make signoff add
CI_CORRELATION_CHECKS :=
SIGNOFF_CORRELATION_CHECKS :=
