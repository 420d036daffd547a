"""Bit-exact reference model of the Open FEC decoder pipeline."""
