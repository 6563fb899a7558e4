# Stand-in targets for the listed cases, each run through a nested make
STAND_IN := bash tests/cases/listed/stand_in.sh

passing:
	@$(STAND_IN) trunks-pass

trunks:
	@$(STAND_IN) trunks-miss

proof:
	@$(STAND_IN) proof-undecided
