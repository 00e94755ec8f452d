# Abstract check of the top

ABSTRACT_RECORD ?= signoff/beaulor_mxe_abstract_1_4.txt
ABSTRACT_RUN = python3 scripts/lef_abstract.py

.PHONY: check-abstract check-abstract-bad-inputs
check-abstract: $(HANDOFF_MANIFEST)
	$(ABSTRACT_RUN) --lef $(HANDOFF)/beaulor_mxe.lef --macro beaulor_mxe --compare $(ABSTRACT_RECORD)

# Small abstract, a copy in another order and spelling, and its faults
ABSTRACT_CASE := $(CHECK_BAD)/abstract
ABSTRACT_CASE_RUN = $(ABSTRACT_RUN) --macro abstract_case --compare tests/cases/abstract/case_abstract.txt

check-abstract-bad-inputs:
	python3 tests/cases/abstract/make_case.py --out $(ABSTRACT_CASE)
	$(ABSTRACT_CASE_RUN) --lef tests/cases/abstract/case.lef
	$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/reordered.lef
	$(call expect_failure,abstract_moved,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/moved.lef,\
	    pin din\[1\] moved: box .* -> 0.16\.512)
	$(call expect_failure,abstract_removed,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/removed.lef,pin din\[0\] removed)
	$(call expect_failure,abstract_added,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/added.lef,pin din\[2\] added)
	$(call expect_failure,abstract_size,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/size.lef,\
	    macro size changed: 40.32x30.24 -> 40.32x30.48)
	$(call expect_failure,abstract_layer,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/layer.lef,\
	    pin clk on another layer: M4 -> M6)
	$(call expect_failure,abstract_reshaped,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/reshaped.lef,\
	    pin dout shapes differ within the same box)
	$(call expect_failure,abstract_unparsed,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/unparsed.lef,\
	    line 25: unparsed pin statement ANTENNAGATEAREA)
	$(call expect_failure,abstract_missing,$(ABSTRACT_CASE_RUN) --lef $(ABSTRACT_CASE)/missing.lef,no file)
	$(call expect_failure,abstract_macro,$(ABSTRACT_RUN) --macro beaulor_mxe --lef tests/cases/abstract/case.lef \
	    --compare $(ABSTRACT_RECORD),no macro beaulor_mxe)
	sed '/^pin din\[1\] /s/box=0,16.416,/box=0,16.512,/' tests/cases/abstract/case_abstract.txt > $(ABSTRACT_CASE)/edited.txt
	$(call expect_failure,abstract_record,$(ABSTRACT_RUN) --macro abstract_case --lef tests/cases/abstract/case.lef \
	    --compare $(ABSTRACT_CASE)/edited.txt,do not give its digest)
