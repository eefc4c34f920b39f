# timing views of the slice leave out the input drivers, because the model
# writer adds the clock driver's delay to every arc of the view
set slice_views 1
source [file join [file dirname [info script]] greip_slice.sdc]
unset slice_views
