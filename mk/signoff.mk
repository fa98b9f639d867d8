# Sign-off runs, each in its own output folder

LEVELS := vrc_bank batna_vrc

.PHONY: ci signoff-quick signoff-early signoff

# CI: lock, design, bench and mutants at both levels, early checks, flow to global placement
ci: hash-test hash-fault signoff-quick flow-ci floorplan-check signoff-early

signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.quick || exit 1; \
	done

signoff-early: build/vrc_bank/3_1_gplace.odb build/batna_vrc/1_synth.v
	signoff run signoff/vrc_bank.toml --early build/vrc_bank/3_1_gplace.odb --out build/signoff/vrc_bank.early
	signoff run signoff/batna_vrc.toml --early build/batna_vrc/1_synth.v --out build/signoff/batna_vrc.early

signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done
