# Layout settings of the 1.2 GHz grade, read after setup.tcl
# The grade starts from release 1.0's settings; what it changes stands here, with the run that showed why.
