"""Bit-exact reference model of the Storksbill-EC rate controller and slice coder."""
