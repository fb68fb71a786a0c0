# READ SKIP COVER
SKIP_PYTHON ?= python3
SKIP_COVER_LOGS ?= build/signoff/ci/coverage/line1
SKIP_COVER_BAD := build/skip-cover-bad

.PHONY: skip-cover skip-cover-fails

skip-cover:
	$(SKIP_PYTHON) scripts/skip_cover.py $(SKIP_COVER_LOGS)

# A point with a total of zero, a run without cover lines, a line that cannot be read and a checker absent from
# every run must each be refused
skip-cover-fails:
	rm -rf $(SKIP_COVER_BAD)
	for bad in zero missing garbled unbound; do mkdir -p $(SKIP_COVER_BAD)/$$bad && cp $(SKIP_COVER_LOGS)/*.log $(SKIP_COVER_BAD)/$$bad/; done
	sed -i 's/^COVER repeat_with_hold .*/COVER repeat_with_hold 0/' $(SKIP_COVER_BAD)/zero/*.log
	sed -i '/^COVER /d' "$$(ls $(SKIP_COVER_BAD)/missing/*.log | grep -v -e /build.log -e /compile.log | head -1)"
	sed -i 's/^COVER skip_bank2 .*/COVER skip_bank2 -1/' "$$(ls $(SKIP_COVER_BAD)/garbled/*.log | grep -v -e /build.log -e /compile.log | head -1)"
	sed -i '/^COVER curve_/d' $(SKIP_COVER_BAD)/unbound/*.log
	status=0; \
	for case in "zero:never reached.*repeat_with_hold" "missing:has no COVER line" "garbled:cannot read" "unbound:no run printed curve_skip_checks"; do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  $(SKIP_PYTHON) scripts/skip_cover.py $(SKIP_COVER_BAD)/$$bad > $(SKIP_COVER_BAD)/$$bad.out; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "$$expected" $(SKIP_COVER_BAD)/$$bad.out; then \
	    echo "skip cover refused the $$bad copy: $$(tail -1 $(SKIP_COVER_BAD)/$$bad.out)"; \
	  else echo "skip cover did not refuse the $$bad copy as it must (exit $$code)"; status=1; fi; \
	done; \
	exit $$status
