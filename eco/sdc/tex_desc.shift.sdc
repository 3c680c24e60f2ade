source [file join [file dirname [info script]] .. .. flow sdc tex_desc.shift.sdc]
source [file join [file dirname [info script]] b0.sdc]
