"""Bit-exact reference model of the subband equalizer"""
