source [file join [file dirname [info script]] .. .. flow sdc pavia_tex.func.sdc]
source [file join [file dirname [info script]] b0.sdc]
