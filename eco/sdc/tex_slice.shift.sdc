source [file join [file dirname [info script]] .. .. flow sdc tex_slice.shift.sdc]
source [file join [file dirname [info script]] b0.sdc]
