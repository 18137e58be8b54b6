# The block's timing views hold the library's delays alone, without the layout's aim
set_signoff_aim -off
