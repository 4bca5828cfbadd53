/^func\t[a-z]*\tstatus_outputs\tmax\t/s/\t[-0-9.]*\t[^\t]*$/\tnone\tno timed path/
