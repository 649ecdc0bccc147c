// No module
