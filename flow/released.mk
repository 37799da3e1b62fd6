# unchanged inputs of the released levels' stages
# Every stamped stage that make finish, flight, eco1, flight-eco1, eco2 and flight-eco2 reach must hash the files
# and settings that tests/cases/released_inputs.txt lists for release 1.6, so that no later target or setting
# reruns a released stage. Only a new release rewrites the list, with make released-inputs-list.
RELEASED_LIST = tests/cases/released_inputs.txt
RELEASED_CHECK = $(PYTHON) scripts/released_inputs.py
RELEASED_WORK = build/released-inputs
RELEASED_BAD = $(RELEASED_WORK)/bad
RELEASED_BAD_FILE = flow/place.tcl
RELEASED_BAD_VARIABLE = ABC_CLOCK_PS
RELEASED_BAD_VALUE = 7500
RELEASED_FAIL = FAIL released inputs:

.PHONY: released-inputs released-inputs-bad released-inputs-list

released-inputs:
	@mkdir -p $(RELEASED_WORK)
	$(call run,$(RELEASED_CHECK),$(RELEASED_WORK)/check.log)
	@grep -E '^(level|PASS|FAIL)' $(RELEASED_WORK)/check.log

released-inputs-list:
	$(RELEASED_CHECK) --write

# A copy of the repository with a comment line added to flow/place.tcl must fail on that file in exactly the stages
# that the list says hash it. The copy takes untracked files too, so that work not yet committed is checked as it
# stands. The synthesis period changed on make's command line must then fail the stages whose settings hold it,
# and nothing else.
released-inputs-bad:
	@rm -rf $(RELEASED_BAD) && mkdir -p $(RELEASED_BAD)
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(RELEASED_BAD)
	echo "# added by make released-inputs-bad" >> $(RELEASED_BAD)/$(RELEASED_BAD_FILE)
	@if $(RELEASED_CHECK) --root $(RELEASED_BAD) --list $(RELEASED_LIST) > $(RELEASED_WORK)/file_bad.log 2>&1; then \
		echo "released_inputs passed a copy whose $(RELEASED_BAD_FILE) has a line added"; exit 1; fi
	@grep -E '^FAIL' $(RELEASED_WORK)/file_bad.log || \
		{ tail -n 20 $(RELEASED_WORK)/file_bad.log; echo "released_inputs gave no FAIL line"; exit 1; }
	@awk '$$2 == "file" && $$3 == "$(RELEASED_BAD_FILE)" { print "$(RELEASED_FAIL) " $$1 ": " $$3 " changed" }' \
		$(RELEASED_LIST) | sort > $(RELEASED_WORK)/file_bad.expected
	@test -s $(RELEASED_WORK)/file_bad.expected && grep -E '^FAIL' $(RELEASED_WORK)/file_bad.log | sort | \
		cmp -s - $(RELEASED_WORK)/file_bad.expected || \
		{ echo "released_inputs failed, but not on $(RELEASED_BAD_FILE) in its stages alone"; exit 1; }
	@if $(RELEASED_CHECK) $(RELEASED_BAD_VARIABLE)=$(RELEASED_BAD_VALUE) > $(RELEASED_WORK)/setting_bad.log 2>&1; then \
		echo "released_inputs passed $(RELEASED_BAD_VARIABLE)=$(RELEASED_BAD_VALUE)"; exit 1; fi
	@grep -E '^FAIL' $(RELEASED_WORK)/setting_bad.log || \
		{ tail -n 20 $(RELEASED_WORK)/setting_bad.log; echo "released_inputs gave no FAIL line"; exit 1; }
	@awk '$$2 == "setting" && $$0 ~ /[" ]$($(RELEASED_BAD_VARIABLE))[" ]/ { print "$(RELEASED_FAIL) " $$1 ": setting changed" }' \
		$(RELEASED_LIST) | sort > $(RELEASED_WORK)/setting_bad.expected
	@test -s $(RELEASED_WORK)/setting_bad.expected && grep -E '^FAIL' $(RELEASED_WORK)/setting_bad.log | sort | \
		cmp -s - $(RELEASED_WORK)/setting_bad.expected || \
		{ echo "released_inputs failed, but not on the settings that hold $(RELEASED_BAD_VARIABLE) alone"; exit 1; }
