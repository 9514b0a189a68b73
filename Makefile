# Emmental-CAF build. Stage rules live in flow/part.mk (caf_part) and
# flow/top.mk (caf_top); every stage writes a checkpoint under build/.

export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: top-place

help:
	@echo "targets: part-synth part-floorplan part-place top-synth top-floorplan top-place"

include flow/part.mk
include flow/top.mk
