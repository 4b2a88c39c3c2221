"""Bit-exact reference model of the Gangkhar-EC echo canceller and its test cases."""
