source [file join [file dirname [info script]] .. .. flow sdc tex_desc.func.sdc]
source [file join [file dirname [info script]] b0.sdc]
