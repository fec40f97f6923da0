# The gated derivative against its RTL. At 12 banks the five-entry vector arrays are read with three-bit IDs, and the
# RTL leaves those reads x. The proof has to take them as any value, or it must match every value also in
# states that no reset leads to, and it ends undecided.
.PHONY: b12-gated-equiv

b12-gated-equiv: b12-gated-synth
	$(MAKE) --no-print-directory equiv $(B12G_VARS) EQUIV_X_ANY=1
