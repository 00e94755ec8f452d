"""Bit-exact reference model of Beaulor-MXE."""
