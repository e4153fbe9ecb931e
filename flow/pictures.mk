#------------------------------------------------------------------
# pictures.mk  Pictures of the final block and its global route
#------------------------------------------------------------------
PYTHON_EXE ?= python3
RUN_GUI     = QT_QPA_PLATFORM=offscreen $(RUN_OR) -gui
export PYTHON_EXE

.PHONY: pictures picture-input picture-clock picture-units picture-congestion

# Like picture, these read the databases as they stand and never start the flow.
pictures: picture-clock picture-units picture-congestion

# The picture target runs its GUI session without -exit, which loses the
# exit status, so a missing database is reported here first.
picture: picture-input

picture-input:
	@test -s $(B)/6_final.odb || { echo "picture: $(B)/6_final.odb is missing"; exit 1; }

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

# The maps come from the global-route database, whose gcell grid holds
# the router's last usage and capacity.
picture-congestion:
	@rm -f $(B)/congestion_horizontal.png $(B)/congestion_vertical.png
	@test -s $(B)/groute.odb || { echo "picture-congestion: $(B)/groute.odb is missing"; exit 1; }
	$(RUN_GUI) flow/report_congestion.tcl 2>&1 | tee $(call LOG,report_congestion)
	$(PYTHON_EXE) flow/report_congestion.py 2>&1 | tee -a $(call LOG,report_congestion)
	@test -s $(B)/congestion_horizontal.png && test -s $(B)/congestion_vertical.png
