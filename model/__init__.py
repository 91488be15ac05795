"""Bit-exact reference model of the Jilin-IRX receiver."""
