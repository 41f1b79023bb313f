# FORMAL PROOF
# The tag queue bounds of the partition's read side, by k-induction on the write front and read
# control (test plan, Tag queue of release 2.1). sby runs from the repository's root, which its
# file list assumes. Only PASS passes, so a failed, undecided or timed-out proof stops the target.
FORMAL_DIR = build/formal
TAG_QUEUE_PROOF = $(FORMAL_DIR)/rgm_tag_queue

.PHONY: formal formal-entry5 check-late-tag

formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "tag queue proof into $(TAG_QUEUE_PROOF)"
	@sby -f -d $(TAG_QUEUE_PROOF) formal/rgm_tag_queue.sby > $(TAG_QUEUE_PROOF).log 2>&1; \
		rc=$$?; status=$$(cut -d ' ' -f 1 $(TAG_QUEUE_PROOF)/status 2> /dev/null); \
		if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then \
			tail -20 $(TAG_QUEUE_PROOF).log; echo "tag queue proof: $${status:-no status}, exit $$rc"; exit 1; \
		fi
	@grep -E 'summary: (Elapsed clock|successful)|DONE' $(TAG_QUEUE_PROOF).log

# FORCED ENTRY
# The read control with queue entry 5 held valid runs beside the design's on the same tags, with
# every queue bit at 1 and at 0 (test plan, Tag queue of release 2.1). The copy is made here from
# the RTL and never committed, and the target stops if either edit finds nothing. The ones and
# zeros tasks assume the bounds harness's assertions, which the bounds proof before them proves,
# and the _full tasks prove them again at depth 7. FORCED_ENTRY = 4 gives a copy that must fail.
FORCED_ENTRY = 5
FORCED_COPY = $(FORMAL_DIR)/rgm_read_control_forced.sv
ENTRY5_PROOF = $(FORMAL_DIR)/rgm_entry5
ENTRY5_TASKS = ones zeros

formal-entry5: formal
	@sed -e 's/^module rgm_read_control #(/module rgm_read_control_forced #(/' \
		-e "s/entry_valid\[k\] = 4'(k) < queue_count;/entry_valid[k] = 4'(k) < queue_count || k == $(FORCED_ENTRY);/" \
		rtl/rgm_read_control.sv > $(FORCED_COPY)
	@grep -q '^module rgm_read_control_forced #($$' $(FORCED_COPY) \
		&& grep -q "< queue_count || k == $(FORCED_ENTRY);$$" $(FORCED_COPY) \
		|| { echo "forced copy: rtl/rgm_read_control.sv no longer matches the edit"; rm -f $(FORCED_COPY); exit 1; }
	@echo "forced entry $(FORCED_ENTRY) proof into $(ENTRY5_PROOF)_*"
	@rm -rf $(ENTRY5_PROOF)_*
	@sby -f -j 2 --prefix $(ENTRY5_PROOF) formal/rgm_entry5_miter.sby $(ENTRY5_TASKS) > $(ENTRY5_PROOF).log 2>&1; \
		rc=$$?; failed=0; \
		for task in $(ENTRY5_TASKS); do \
			status=$$(cut -d ' ' -f 1 $(ENTRY5_PROOF)_$$task/status 2> /dev/null); \
			echo "$$task: $${status:-no status}"; \
			[ "$$status" = PASS ] || failed=1; \
		done; \
		if [ $$rc -ne 0 ] || [ $$failed -ne 0 ]; then \
			tail -20 $(ENTRY5_PROOF).log; echo "forced entry $(FORCED_ENTRY) proof: exit $$rc"; exit 1; \
		fi
	@grep -E 'summary: (Elapsed clock|successful)|DONE' $(ENTRY5_PROOF).log

# LATE TAG
# A directed case on the same harness, with strobes one symbol period apart, in which a
# drop-fated marker is written to queue entry 4.
check-late-tag:
	@mkdir -p $(FORMAL_DIR)
	@printf '%s\n' rtl/rgm_write_front.sv rtl/rgm_read_control.sv formal/rgm_tag_queue_check.sv \
		formal/rgm_tag_queue_late_tb.sv > $(FORMAL_DIR)/late_tag.f
	@$(run_simulation) rgm_tag_queue_late_tb $(FORMAL_DIR)/late_tag.f $(FORMAL_DIR)/late_tag.log \
		|| { tail -20 $(FORMAL_DIR)/late_tag.log; exit 1; }
	@grep -E 'entry [3-4] of|discarded|released|pairs launched|late tag' $(FORMAL_DIR)/late_tag.log
