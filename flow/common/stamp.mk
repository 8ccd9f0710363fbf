# A stamp holds the hash of a stage's input files and settings, the speed
# grade's period among them, and is rewritten only when that hash changes. A
# stage depends on its stamp alone, so it reruns when the content of an input
# changes, never for a date.
# The new hash goes to a file of the shell's own, so that makes running side
# by side (the sign-off checks) never share one.
define write_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; \
	{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; printf '%s\n' $(foreach name,CLOCK_PERIOD_PS $(1),'$(name)=$($(name))'); } \
	  | sha256sum > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

# A stage runs in the folder of its checkpoint, beside its logs and reports,
# and prints its short report when it ends.
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "== $(1)"
	STAGE_IN=$(2) STAGE_OUT=$@ STAGE_DIR=$(@D) REPORTS=$(@D)/reports \
	  $(3) > $(@D)/logs/$(1).log 2>&1 || { tail -20 $(@D)/logs/$(1).log; exit 1; }
	@cat $(@D)/reports/$(1).txt
endef

OPENROAD = openroad -threads $(THREADS) -no_init -exit
