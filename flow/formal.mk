# FORMAL PROOF
# The tag queue bounds of the partition's read side, by k-induction on the write front and read
# control (test plan, Tag queue of release 2.1). sby runs from the repository's root, which its
# file list assumes. Only PASS passes, so a failed, undecided or timed-out proof stops the target.
FORMAL_DIR = build/formal
TAG_QUEUE_PROOF = $(FORMAL_DIR)/rgm_tag_queue

.PHONY: formal check-late-tag

formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "tag queue proof into $(TAG_QUEUE_PROOF)"
	@sby -f -d $(TAG_QUEUE_PROOF) formal/rgm_tag_queue.sby > $(TAG_QUEUE_PROOF).log 2>&1; \
		rc=$$?; status=$$(cut -d ' ' -f 1 $(TAG_QUEUE_PROOF)/status 2> /dev/null); \
		if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then \
			tail -20 $(TAG_QUEUE_PROOF).log; echo "tag queue proof: $${status:-no status}, exit $$rc"; exit 1; \
		fi
	@grep -E 'summary: (Elapsed clock|successful)|DONE' $(TAG_QUEUE_PROOF).log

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
