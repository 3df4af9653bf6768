BUILD = ../build/model
VERIFY = BUILD=$(BUILD) ./verify

CLOCKED = CLOCKED_CROSSING=true
NO_RESETS = CORE_RESET=false FABRIC_RESET=false
ENTRIES3 = MISS_ENTRIES=3 ALL_SCOPES=false
STEADY = STEADY=true
REVISION1 = REVISION=1
REVISION1_OPCODE6 = REVISION=1 ALL_SCOPES=false

model:
	$(VERIFY) messages messages.m pass
	$(VERIFY) messages-progress messages.m pass $(NO_RESETS)
	$(VERIFY) messages-r1 messages.m pass $(REVISION1_OPCODE6)
	$(VERIFY) messages-r1-progress messages.m pass $(REVISION1) $(NO_RESETS)
	$(VERIFY) messages-crossing messages.m pass $(CLOCKED)
	$(VERIFY) messages-crossing-progress messages.m pass $(CLOCKED) $(NO_RESETS)
	$(VERIFY) pipeline pipeline.m pass
	$(VERIFY) pipeline-entries3 pipeline.m pass $(ENTRIES3)
	$(VERIFY) pipeline-steady pipeline.m pass $(STEADY)

model-faults:
	$(VERIFY) old-raise-when-ack-low messages.m "acknowledge of another command" $(CLOCKED) OLD_RAISE_WHEN_ACK_LOW=true
	$(VERIFY) reset-hold-3 messages.m "acknowledge of another command" $(CLOCKED) RESET_HOLD_CYCLES=3
	$(VERIFY) clk-edges-2 messages.m "acknowledge of another command" $(CLOCKED) CLK_EDGES_IN_TWO_HCLK_PERIODS=2
	$(VERIFY) old-act-on-copy messages.m "commit acts on a payload" $(CLOCKED) OLD_ACT_ON_COPY=true
	$(VERIFY) confirm-1 messages.m "commit acts on a payload" $(CLOCKED) CONFIRM_CYCLES=1
	$(VERIFY) confirm-2 messages.m "commit acts on a payload" $(CLOCKED) CONFIRM_CYCLES=2
	$(VERIFY) no-abort messages.m "acknowledge of another command" $(CLOCKED) BUG_NO_ABORT=true
	$(VERIFY) old-walk-fill-at-read messages.m "obtained before a completed invalidation" OLD_WALK_FILL_AT_READ=true
	$(VERIFY) messages-no-mark messages.m "obtained before a completed invalidation" BUG_NO_MARK=true
	$(VERIFY) messages-no-drain messages.m "obtained before a completed invalidation" BUG_NO_DRAIN=true
	$(VERIFY) no-coalesce messages.m "one open walk per page" BUG_NO_COALESCE=true
	$(VERIFY) messages-answer-keeps-entry messages.m "exactly one answer" BUG_ANSWER_KEEPS_ENTRY=true
	$(VERIFY) reset-keeps-misses messages.m "no miss-table entry without a waiting request" BUG_RESET_KEEPS_MISSES=true
	$(VERIFY) channel-survives-reset messages.m "does not expect" BUG_CHANNEL_SURVIVES_RESET=true
	$(VERIFY) marked-never-retires messages.m "every command ends" $(NO_RESETS) BUG_MARKED_NEVER_RETIRES=true
	$(VERIFY) read-fault-answers-nothing messages.m "every request is answered" $(NO_RESETS) BUG_READ_FAULT_ANSWERS_NOTHING=true
	$(VERIFY) plane-range-by-page messages.m "obtained before a completed invalidation" $(REVISION1_OPCODE6) BUG_PLANE_RANGE_BY_PAGE=true
	$(VERIFY) old-waiting-join pipeline.m "one open walk per page" OLD_WAITING_JOIN=true
	$(VERIFY) no-s5-match pipeline.m "one open walk per page" BUG_NO_S5_MATCH=true
	$(VERIFY) tlb-fill-no-compare pipeline.m "no two ways of the TLB set match" BUG_TLB_FILL_NO_COMPARE=true
	$(VERIFY) perm-fill-no-compare pipeline.m "no two ways of the permission set match" BUG_PERM_FILL_NO_COMPARE=true
	$(VERIFY) scan-during-fill pipeline.m "obtained before a completed invalidation" BUG_SCAN_DURING_FILL=true
	$(VERIFY) pipeline-no-mark pipeline.m "obtained before a completed invalidation" BUG_NO_MARK=true
	$(VERIFY) credit-ignores-pipeline pipeline.m "S5 finds the miss table full" BUG_CREDIT_IGNORES_PIPELINE=true
	$(VERIFY) retire-ignores-s5 pipeline.m "answer carries the walk of another page" BUG_RETIRE_IGNORES_S5=true
	$(VERIFY) pipeline-answer-keeps-entry pipeline.m "every reserved slot belongs to a lookup" BUG_ANSWER_KEEPS_ENTRY=true
	$(VERIFY) marked-stays-open pipeline.m "invalidation does not complete" $(STEADY) BUG_MARKED_STAYS_OPEN=true
	$(VERIFY) response-limit-20 pipeline.m "lookup not answered" $(STEADY) RESPONSE_LIMIT=20

.PHONY: model model-faults
