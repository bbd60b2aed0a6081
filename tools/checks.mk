# command line of the layout tool for the check scripts, on four threads
LAYOUT_TCL = laypnr -no_init -no_splash -threads 4 -exit
