LEVELS := ilex_bank ilex_snoop

include tools/tools.mk

.PHONY: all place early model ci signoff
all: place

place: $(addprefix place-,$(LEVELS) ilex_dir)

early: $(addprefix early-,$(LEVELS) ilex_dir)

model:
	$(MAKE) -C model/murphi model

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off at each level and the project's own checks.
signoff:
	bash scripts/signoff_all.sh
