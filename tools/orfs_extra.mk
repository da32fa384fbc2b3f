# read after the stock flow's Makefile: writes the placed level's DEF and views
.PHONY: export-level
export-level:
	$(OPENROAD_CMD) $(EXPORT_TCL)

# any of the layout's scripts in a session of its own, with the flow's settings
.PHONY: run-tcl
run-tcl:
	$(OPENROAD_CMD) $(RUN_TCL)
