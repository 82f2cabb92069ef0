/^\*D_NET carry\[2\] /,/^\*END/d
