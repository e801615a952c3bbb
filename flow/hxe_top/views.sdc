# Function mode as func.sdc gives it, less the port driver, because write_timing_model adds the driver's
# delay into every arc of the view.
set func_sdc [open [file join [file dirname [info script]] func.sdc]]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $func_sdc] ""]
close $func_sdc
eval $constraints
