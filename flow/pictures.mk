#------------------------------------------------------------------
# pictures.mk  Clock tree and unit pictures of the final block
#------------------------------------------------------------------
PYTHON_EXE ?= python3
RUN_GUI     = QT_QPA_PLATFORM=offscreen $(RUN_OR) -gui

.PHONY: pictures picture-clock picture-units

# Like picture, these read the final database as it stands and never
# start the flow.
pictures: picture-clock picture-units

picture-clock:
	@rm -f $(B)/clock_tree.png
	$(RUN_GUI) flow/report_clock.tcl 2>&1 | tee $(call LOG,report_clock)
	@test -s $(B)/clock_tree.png

# The boxes come from OpenROAD and the picture from klayout's Python.
picture-units:
	@rm -f $(B)/unit_boxes.txt $(B)/units.png
	$(RUN_OR) -python flow/report_units.py 2>&1 | tee $(call LOG,report_units)
	$(PYTHON_EXE) flow/report_units.py 2>&1 | tee -a $(call LOG,report_units)
	@test -s $(B)/units.png
