# Timing checks of the project run OpenROAD's commands in laypnr, whose
# cross-hierarchy timing (read_spef -path) takes half a minute where sta
# takes minutes. One thread keeps the reports repeatable.
# $(1): script, $(2): variables for it
define timing_script
	$(2) $(LAYPNR) -no_init -threads 1 -exit $(1)
endef
